# Withdrawn SRAM check

if {[llength $argv] != 1} {
    puts stderr "usage: check_withdrawn.tcl NETLIST"
    exit 2
}
set netlist [lindex $argv 0]

# Read the withdrawn shapes
set channel [open [file join [file dirname [info script]] .. flow withdrawn_macros.txt] r]
set withdrawn {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend withdrawn $line }
}
close $channel
if {![llength $withdrawn]} {
    puts "check_withdrawn: FAIL, the list of withdrawn shapes is empty"
    exit 1
}

# Read the netlist
if {[catch {open $netlist r} channel]} {
    puts "check_withdrawn: FAIL, $netlist can't be read"
    exit 1
}
set text [read $channel]
close $channel
set modules [regexp -all {(?n)^\s*module\s} $text]
if {$modules == 0} {
    puts "check_withdrawn: FAIL, $netlist holds no module"
    exit 1
}
puts "check_withdrawn: $netlist, $modules modules"

# Count instances of each withdrawn shape
set found 0
foreach shape $withdrawn {
    set count [regexp -all "(?n)^\\s*\\\\?$shape\\s+\\S+" $text]
    puts "check_withdrawn: $shape, $count instances"
    incr found $count
}
if {$found} {
    puts "check_withdrawn: FAIL, $found instances of withdrawn shapes"
    exit 1
}
puts "check_withdrawn: PASS"

# SRAM macro set-up

lassign $argv kit out
set shapes [lrange $argv 2 end]
if {$kit eq "" || $out eq "" || ![llength $shapes]} {
    puts stderr "usage: macros.tcl KIT_FOLDER OUT_FOLDER SHAPE..."
    exit 2
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Read the withdrawn shapes
set withdrawn {}
foreach line [split [read_file [file join [file dirname [info script]] .. withdrawn_macros.txt]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend withdrawn $line }
}

# List the kit's shapes, less the withdrawn ones
set available {}
foreach lef [lsort [glob -nocomplain -directory [file join $kit lef] *.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        puts "macros: $name is withdrawn, left out"
        continue
    }
    lappend available $name
}
if {![llength $available]} {
    puts stderr "macros: no LEF found under $kit/lef"
    exit 1
}
file mkdir $out
write_file [file join $out available.txt] "[join $available \n]\n"
puts "macros: [llength $available] shapes available: [join $available {, }]"

foreach shape $shapes {
    if {$shape in $withdrawn} {
        puts stderr "macros: $shape is withdrawn and must not be used"
        exit 1
    }
    if {$shape ni $available} {
        puts stderr "macros: $shape is not in the kit"
        exit 1
    }

    # Copy the LEF with an antenna gate area on every input pin
    # The kit's LEF has no antenna values, so nets into the macro would pass the
    # router's antenna check and still break the rule in the GDS.
    set lef [read_file [file join $kit lef $shape.lef]]
    regsub {VERSION 5\.4 ;} $lef {VERSION 5.7 ;} lef
    set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $lef "\\1\n\\2ANTENNAGATEAREA 0.06 ;" lef]
    write_file [file join $out $shape.lef] $lef
    puts "macros: $shape.lef written, antenna gate area on $count input pins"

    # Copy the typical Liberty without the 0.04 ns pin slew limit
    # The limit lies below what any driver reaches at the slow corner and stops
    # repair_design. The SDC sets the slew limit on these pins instead.
    set libs [glob -nocomplain -directory [file join $kit lib] ${shape}_TT_1p8V_25C.lib]
    if {[llength $libs] != 1} {
        puts stderr "macros: no typical Liberty for $shape"
        exit 1
    }
    set lib [read_file [lindex $libs 0]]
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib {} lib]
    if {$count == 0} {
        puts stderr "macros: $shape Liberty has no 0.04 ns pin limit to remove"
        exit 1
    }
    write_file [file join $out $shape.lib] $lib
    puts "macros: $shape.lib written, $count pin slew limits removed"
}

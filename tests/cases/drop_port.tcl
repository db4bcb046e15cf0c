# Bad view case: one port left out of a LEF or Liberty view

# The pin of the port is cut from the view, so the read-back must find the
# netlist's port missing.
if {[llength $argv] != 3} {
    puts stderr "usage: drop_port.tcl VIEW EDITED PORT"
    exit 2
}
lassign $argv view edited port

set channel [open $view r]
set text [read $channel]
close $channel

# Cut the pin from PIN to its END in LEF, or the pin group in Liberty
switch [file extension $view] {
    .lef {
        set pattern "\n  PIN $port\n.*?\n  END $port\n"
    }
    .lib {
        set pattern "\n    pin\\(\"$port\"\\) \\{\n.*?\n    \\}\n"
    }
    default {
        puts stderr "drop_port: $view is neither LEF nor Liberty"
        exit 2
    }
}
if {![regsub $pattern $text "\n" text]} {
    puts stderr "drop_port: no pin $port in $view"
    exit 2
}

set channel [open $edited w]
puts -nonewline $channel $text
close $channel
puts "drop_port: $edited has no pin $port"

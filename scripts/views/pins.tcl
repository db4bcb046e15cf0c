# Pin order of the block

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find the clock of each port in the boundary constraints
set channel [open $::env(VIEWS_SDC) r]
set clocks {}
foreach line [split [read $channel] \n] {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]*)\}\]$} $line -> clock port]
        || [regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\] .*\[get_ports \{([^\}]*)\}\]$} \
            $line -> clock port]} {
        if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} {
            dict lappend clocks $port $clock
        }
    }
}
close $channel

# Place each pin on the nearest side of the die
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]
    if {[llength $boxes] != 1} {
        error "pins: $name has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set along [expr {$side in {west east} ? $y : $x}]
    set clock [expr {[dict exists $clocks $name] ? [join [dict get $clocks $name] " "] : "none"}]
    lappend rows [list $side $along $name [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [format %.3f [expr {$x / $units}]] [format %.3f [expr {$y / $units}]] $clock]
}

# Write the table by side, each side from its lower end
set channel [open $::env(VIEWS_PINS) w]
puts $channel "port,direction,side,layer,x_um,y_um,clock"
set count {}
foreach side {west south east north} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        puts $channel [join [concat [lindex $row 2] [lindex $row 3] $side [lrange $row 4 end]] ,]
        dict incr count $side
    }
}
close $channel
puts "views: $::env(VIEWS_PINS), [llength $rows] ports, [join [lmap {side n} $count {string cat "$n $side"}] {, }]"

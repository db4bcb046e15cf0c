# Pin placement

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find the macro rows and the middle band between them
set south {}
set north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
        lappend south [list [$box xMin] [$box xMax] [$box yMax]]
    } else {
        lappend north [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
if {[llength $south] < 2 || [llength $north] < 2} {
    utl::error FLW 911 "pins: expected two rows of SRAMs"
}
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap macro $south {lindex $macro 2}]] / $um}]
set band_top [expr {[tcl::mathfunc::min {*}[lmap macro $north {lindex $macro 2}]] / $um}]

# Rank the south channels by their distance from the die centre
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set south [lsort -integer -index 0 $south]
set channels {}
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
    set from [lindex $left 1]
    set to [lindex $right 0]
    lappend channels [list [expr {abs(($from + $to) / 2.0 - $centre)}] [expr {$from / $um}] [expr {$to / $um}]]
}
set channels [lsort -real -index 0 $channels]
lassign [lindex $channels 0] distance clock_from clock_to
lassign [lindex $channels 1] distance test_from test_to

# Keep pins off the channel walls
set clock_from [expr {$clock_from + 10}]
set clock_to [expr {$clock_to - 10}]
set test_from [expr {$test_from + 10}]
set test_to [expr {$test_to - 10}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { utl::error FLW 912 "pins: no port matches $patterns" }
    return $names
}

# Payload and register ports on the west edge, within the band
set west [port_names {rxp_* txp_* reg_*}]
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top

# PCS and SerDes ports on the east edge, within the band
set east [port_names {pcs_* ser_*}]
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top

# Core clock and reset at the south mouth of the channel nearest the centre
set clock [port_names {core_clk core_rst_n}]
set_io_pin_constraint -pin_names $clock -region bottom:$clock_from-$clock_to

# Test ports at the mouth of the next channel
set test [port_names {scan_* test_mode}]
set_io_pin_constraint -pin_names $test -region bottom:$test_from-$test_to

puts "pins: band [format %.1f $band_bottom] to [format %.1f $band_top] um"
puts "pins: [llength $west] west, [llength $east] east"
puts "pins: core clock channel [format %.1f $clock_from] to [format %.1f $clock_to] um"
puts "pins: test channel [format %.1f $test_from] to [format %.1f $test_to] um"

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

# Find the channels on either side of the centre macro of the south row
# The core clock takes the west one, nearer the registers and the six
# receive-buffer banks, and the test ports take the east one.
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set south [lsort -integer -index 0 $south]
set middle 0
set best ""
foreach macro $south {
    set distance [expr {abs(([lindex $macro 0] + [lindex $macro 1]) / 2.0 - $centre)}]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set middle [lsearch -exact $south $macro]
    }
}
if {$middle == 0 || $middle == [llength $south] - 1} {
    utl::error FLW 913 "pins: the centre macro has no channel on both sides"
}
set clock_from [expr {[lindex $south [expr {$middle - 1}] 1] / $um}]
set clock_to [expr {[lindex $south $middle 0] / $um}]
set test_from [expr {[lindex $south $middle 1] / $um}]
set test_to [expr {[lindex $south [expr {$middle + 1}] 0] / $um}]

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

# Core clock and reset at the south mouth of the clock channel
set clock [port_names {core_clk core_rst_n}]
set_io_pin_constraint -pin_names $clock -region bottom:$clock_from-$clock_to

# Test ports at the mouth of the test channel
set test [port_names {scan_* test_mode}]
set_io_pin_constraint -pin_names $test -region bottom:$test_from-$test_to

puts "pins: band [format %.1f $band_bottom] to [format %.1f $band_top] um"
puts "pins: [llength $west] west, [llength $east] east"
puts "pins: core clock channel [format %.1f $clock_from] to [format %.1f $clock_to] um"
puts "pins: test channel [format %.1f $test_from] to [format %.1f $test_to] um"

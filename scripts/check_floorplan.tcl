# Floorplan and scan check

set config $::env(CHECK_CONFIG)
set results $::env(CHECK_RESULTS)
set failures 0

proc check {condition message} {
    upvar #0 failures failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_floorplan: pass: $message"
    } else {
        puts "check_floorplan: FAIL: $message"
        incr failures
    }
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# Read the flow's settings
set channel [open $config r]
set settings [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
foreach name {FLOORPLAN_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_CHANNEL MACRO_EDGE_GAP} {
    if {![dict exists $settings $name]} {
        puts "check_floorplan: FAIL: $config does not set $name"
        exit 1
    }
}
puts "check_floorplan: settings from $config"

# Routing layers
check {[dict get $settings MIN_ROUTING_LAYER] eq "met1"} "signals route from met1 ([dict get $settings MIN_ROUTING_LAYER])"
check {[dict get $settings MAX_ROUTING_LAYER] eq "met4"} "signals route up to met4 ([dict get $settings MAX_ROUTING_LAYER])"

# Starting utilization, with taps, at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $results/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $um * [$core dy] / $um}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] / $um * [$master getHeight] / $um}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
check [near $utilization $target 2.0] "starting utilization [format %.1f $utilization]% within 2 points of $target%"
odb::dbDatabase_destroy $floorplan

# The placed design
read_liberty $::env(CHECK_LIBERTY)
foreach lib $::env(CHECK_MACRO_LIBERTY) { read_liberty $lib }
# CI stops after global placement, so the stage can be chosen.
set placed [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "3_place"}]
set placed_sdc [expr {$placed eq "3_place" ? "3_place" : "2_floorplan"}]
read_db $results/$placed.odb
read_sdc $results/$placed_sdc.sdc
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: [$block getName] from $results/$placed.odb"

# Macro legality
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    check {[$inst isPlaced] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "[$inst getName] placed inside the core"
    set origin [$inst getOrigin]
    check {[lindex $origin 0] % $manufacturing_grid == 0 && [lindex $origin 1] % $manufacturing_grid == 0} "[$inst getName] on the manufacturing grid"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr overlaps }
    }
}
check {$overlaps == 0} "$overlaps overlapping macro pairs"

# Supply connections
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
check {$unconnected == 0} "$unconnected supply pins on no net"

# Macro rows and orientation
set south {}
set north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        lappend south [list [$box xMin] $inst]
    } else {
        lappend north [list [$box xMin] $inst]
    }
}
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
check {[llength $south] == 5 && [llength $north] == 5} "two rows of five SRAMs ([llength $south] south, [llength $north] north)"
set expected_south {rx_buffer0_bank0 rx_buffer1_bank0 rx_buffer2_bank0 tx_buffer_bank0 exchange_table}
set expected_north {rx_buffer0_bank1 rx_buffer1_bank1 rx_buffer2_bank1 tx_buffer_bank1 login_context}
set names_south [lmap inst $south {regsub {[./]macro$} [$inst getName] {}}]
set names_north [lmap inst $north {regsub {[./]macro$} [$inst getName] {}}]
check {$names_south eq $expected_south} "south row west to east: $names_south"
check {$names_north eq $expected_north} "north row west to east: $names_north"

set grid [expr {round(6.9 * $um)}]
set offset [expr {round(0.8 * $um)}]
set gap [expr {[dict get $settings MACRO_EDGE_GAP] * $um}]
foreach inst $south {
    set box [$inst getBBox]
    check {[$inst getOrient] eq "R0"} "[$inst getName] is R0, dout1 edge north"
    check {([$box yMax] + $offset) % $grid == 0} "[$inst getName] dout1 edge 0.8 um below the 6.9 um grid"
    check [near [expr {[$box yMin] - [$core yMin]}] $gap [expr {5 * $um}]] "[$inst getName] [format %.1f [expr {([$box yMin] - [$core yMin]) / $um}]] um from the south core edge"
}
foreach inst $north {
    set box [$inst getBBox]
    check {[$inst getOrient] eq "MX"} "[$inst getName] is MX, dout1 edge south"
    check {([$box yMin] - $offset) % $grid == 0} "[$inst getName] dout1 edge 0.8 um above the 6.9 um grid"
    check [near [expr {[$core yMax] - [$box yMax]}] $gap [expr {5 * $um}]] "[$inst getName] [format %.1f [expr {([$core yMax] - [$box yMax]) / $um}]] um from the north core edge"
}

# Read data capture beside the banks
# The six receive banks and two transmit banks have a capture register on
# each dout1 pin, within 50 um of it.
set captures 0
set far 0
set farthest 0.0
foreach inst [concat $south $north] {
    foreach pin [$inst getITerms] {
        if {![string match "dout1*" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set pin_box [$pin getBBox]
        foreach load [[$pin getNet] getITerms] {
            if {[$load getInst] eq $inst || [[$load getMTerm] getName] ne "D"} continue
            set box [[$load getInst] getBBox]
            set dx [expr {([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0}]
            set dy [expr {([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0}]
            set distance [expr {(abs($dx) + abs($dy)) / $um}]
            set farthest [expr {max($farthest, $distance)}]
            incr captures
            if {$distance > 50.0} {
                incr far
            }
        }
    }
}
check {$captures == 256 && $far == 0} "$captures read data registers on dout1 pins, $far of them over 50 um away (farthest [format %.1f $farthest] um)"

# Channels and their soft blockages
set channel_width [expr {[dict get $settings MACRO_CHANNEL] * $um}]
foreach row [list $south $north] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set from [[$left getBBox] xMax]
        set to [[$right getBBox] xMin]
        check [near [expr {$to - $from}] $channel_width [expr {2 * $um}]] "channel [$left getName] to [$right getName] is [format %.1f [expr {($to - $from) / $um}]] um"
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $from && [$box xMax] >= $to
                && [$box yMin] <= [[$left getBBox] yMin] && [$box yMax] >= [[$left getBBox] yMax]} {
                set covered 1
            }
        }
        check $covered "soft blockage over the channel east of [$left getName]"
    }
}

# Pin sides
set band_bottom [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set band_top [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set sides {rxp_* west txp_* west reg_* west pcs_* east ser_* east scan_* south test_mode south core_clk south core_rst_n south}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || ![llength $pins]} {
        lappend misplaced "$name (no side or no pin)"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        west { set ok [expr {[$box xMin] == [$die xMin] && $y > $band_bottom && $y < $band_top}] }
        east { set ok [expr {[$box xMax] == [$die xMax] && $y > $band_bottom && $y < $band_top}] }
        south {
            set ok [expr {[$box yMin] == [$die yMin]}]
            foreach inst $south {
                if {$x >= [[$inst getBBox] xMin] && $x <= [[$inst getBBox] xMax]} { set ok 0 }
            }
        }
    }
    if {!$ok} { lappend misplaced $name }
    incr counted
}
check {![llength $misplaced]} "$counted signal pins on their edges, west and east within the middle band, south between macros ([llength $misplaced] misplaced: [lrange $misplaced 0 9])"

# Core clock and reset at the mouth of the channel west of the centre macro
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle ""
foreach macro $south {
    set box [$macro getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre)}]
    if {$middle eq "" || $distance < [lindex $middle 0]} { set middle [list $distance $macro] }
}
set index [lsearch -exact $south [lindex $middle 1]]
check {$index > 0} "the centre macro [[lindex $middle 1] getName] has a channel to its west"
set from [[[lindex $south [expr {max($index - 1, 0)}]] getBBox] xMax]
set to [[[lindex $middle 1] getBBox] xMin]
foreach name {core_clk core_rst_n} {
    set pins [[$block findBTerm $name] getBPins]
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    check {$x > $from && $x < $to} "$name at x [format %.1f [expr {$x / $um}]] um, in the channel from [format %.1f [expr {$from / $um}]] to [format %.1f [expr {$to / $um}]] um"
}

# Met5 carries only power
set signal_met5 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met5"} { incr signal_met5 }
        }
    }
}
check {$signal_met5 == 0} "no signal pin on met5"
set straps 0
set bad_straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            incr straps
            if {[expr {min([$box getDX], [$box getDY])}] != round(1.6 * $um)} { incr bad_straps }
        }
    }
}
check {$straps > 0 && $bad_straps == 0} "$straps met5 power straps, $bad_straps not 1.6 um wide"

# Scan chains
# Follow a net through buffers to the next scan input and to ports.
proc scan_sinks {net} {
    set flop ""
    set ports [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set flop [$iterm getInst]
        } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [scan_sinks [$output getNet]] found more
                    if {$found ne ""} { set flop $found }
                    set ports [concat $ports $more]
                }
            }
        }
    }
    return [list $flop $ports]
}

set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 pcs_clk 7 reg_clk}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {__e?df} [[$inst getMaster] getName]]} { incr plain }
}
check {$plain == 0} "no flop without scan ($plain left)"
dict for {number clock} $chain_clocks {
    set bterm [$block findBTerm "scan_in\[$number\]"]
    set out [$block findBTerm "scan_out\[$number\]"]
    if {$bterm eq "NULL" || $out eq "NULL" || [$bterm getNet] eq "NULL"} {
        check 0 "chain $number has its scan ports"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set ends 0
    set seen [dict create]
    while {1} {
        lassign [scan_sinks $net] next ports
        if {$out in $ports} { set ends 1 }
        if {$next eq "" || [dict exists $seen $next]} break
        dict set seen $next 1
        set ends 0
        incr length
        lappend clocks [get_name [get_property [get_pins [$next getName]/CLK] clocks]]
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    set clocks [lsort -unique $clocks]
    check {$length > 0 && $ends} "chain $number runs from scan_in to scan_out through $length flops"
    check {$clocks eq $clock} "chain $number shifts on $clock only ($clocks)"
    if {$last ne ""} {
        check {![string match *sync_stage* [$last getName]]} "chain $number ends on [$last getName], not a synchronizer's first stage"
    }
    incr chained $length
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops on the eight chains"

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed"
    exit 1
}
puts "check_floorplan: PASS"

# Routed-database ECO

# Run by the Makefile through ORFS's run target, after eco_extract.tcl and
# before eco_route.tcl. It reads the routed database of the variant named by
# ECO_SOURCE, repairs it on the extracted parasitics and saves the edited
# database with the changed nets unrouted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/5_route.odb ../$::env(ECO_SOURCE)/5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route the wide clock nets again at the default rule
# The detailed router of an ECO round reroutes parts of the wide nets near its
# changes. In the density-0.54 trial the pieces it joined to the wide wires
# left the nets open, which the round's extraction dropped without a word and
# the next round stopped on (DRT-0206), with the rule kept or taken off
# (runs/cts_4.rst). Their wires are removed here, so the router routes each
# of them whole along its global-route guides, which keep it on met3 and met4.
set wide 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr wide
    }
}
puts "eco: $wide wide clock nets to route again at the default rule"

source flow/scripts/eco_common.tcl

# Judge the routed layout
# The parasitics come from a session of their own (eco_extract.tcl).
read_corners 5_4_eco_routed
read_constraints
report_eco routed

# Note each cell's master, place and nets
# Timing repair swaps input pins, which leaves a cell in place but its old
# wires on the wrong nets, so the nets count as part of the state.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental

# Put repeaters on long single-load nets over the slew limit
# The estimate gives ser_data[13] 0.69 ns where its extraction gives 1.86 ns
# on 1.65 mm of met1, so design repair leaves such nets alone. A repeater
# every 600 um keeps the slowest layer in budget: at the slow extraction
# 600 um of met1 is about 1.1 kohm and 0.14 pF, which a buf_8 drives with
# about 0.36 ns of its own slew and 0.16 ns more along the wire.
# Nets within 5% of the limit are taken too, since new wires beside them
# add coupling.
set_dont_use $::env(DONT_USE_CELLS)
set repeater_slew [expr {0.95 * 0.75}]
set repeater_spacing 600.0
set repeater_cell sky130_fd_sc_hd__buf_8

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc pin_location {pin} {
    if {[sta::object_type $pin] eq "Port"} {
        set box [[sta::sta_to_db_port $pin] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

proc routed_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                lassign $last last_x last_y
                incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                  || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set last {}
        }
    }
    return $length
}

set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc in_macro {x y} {
    foreach box $::macro_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Move a point off any macro to the nearest side, 2 um out, and into the core
proc off_macros {x y} {
    set gap [expr {2 * $::dbu}]
    foreach box $::macro_boxes {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        set best {}
        foreach {distance point} [list \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
                [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
                [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
                [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]] {
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $point]
            }
        }
        lassign [lindex $best 1] x y
    }
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + $gap), [$core xMax] - $gap)}]
    set y [expr {min(max($y, [$core yMin] + $gap), [$core yMax] - $gap)}]
    return [list $x $y]
}

# Find the long nets with one load over the limit, and the macro inputs over it
# on nets with more loads
# Release_13's round two left rx_buffer1_bank1.macro/din0[19] at 0.79 ns on
# a net with more than one load, which the single-load search skips, and round
# three's design repair passed it on its estimate only for the extraction
# after routing to read it over again. A macro input over the limit therefore
# gets its own repeater, at least one, on the path from the driver, so the
# wire to it no longer hangs on the shared net.
proc macro_pin {pin} {
    if {[sta::object_type $pin] ne "Pin"} {
        return 0
    }
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

set long_nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {[$db_net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
        continue
    }
    set driver {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        switch [get_property $pin direction] {
            output {lappend driver $pin}
            input {lappend loads $pin}
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        switch [get_property $port direction] {
            input {lappend driver $port}
            output {lappend loads $port}
        }
    }
    if {[llength $driver] != 1} {
        continue
    }
    if {[llength $loads] > 1} {
        lassign [pin_location [lindex $driver 0]] x0 y0
        foreach load $loads {
            if {![macro_pin $load] || [pin_slew $load] <= $repeater_slew} {
                continue
            }
            lassign [pin_location $load] x1 y1
            set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            lappend long_nets [list $driver $load $length 1]
        }
        continue
    }
    if {[llength $loads] != 1 || [pin_slew [lindex $loads 0]] <= $repeater_slew} {
        continue
    }
    set length [expr {[routed_length $wire] / double($dbu)}]
    if {$length >= $repeater_spacing} {
        lappend long_nets [list $driver [lindex $loads 0] $length 0]
    }
}

# Space the repeaters evenly along the driver-to-load path
# Of the two L-shaped paths, the one with fewer repeaters over a macro is
# taken.
set repeaters 0
foreach long_net $long_nets {
    lassign $long_net driver load length fewest
    lassign [pin_location $driver] x0 y0
    lassign [pin_location $load] x1 y1
    set count [expr {max($fewest, int(ceil($length / $repeater_spacing)) - 1)}]
    set best {}
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
        lassign $corner xc yc
        set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
        set total [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
        set points {}
        set blocked 0
        for {set k 1} {$k <= $count} {incr k} {
            set along [expr {$total * $k / ($count + 1.0)}]
            if {$along <= $first} {
                set fraction [expr {$first > 0 ? $along / $first : 0}]
                set x [expr {$x0 + ($xc - $x0) * $fraction}]
                set y [expr {$y0 + ($yc - $y0) * $fraction}]
            } else {
                set fraction [expr {($along - $first) / ($total - $first)}]
                set x [expr {$xc + ($x1 - $xc) * $fraction}]
                set y [expr {$yc + ($y1 - $yc) * $fraction}]
            }
            incr blocked [in_macro $x $y]
            lappend points [list $x $y]
        }
        if {$best eq "" || $blocked < [lindex $best 0]} {
            set best [list $blocked $points]
        }
    }
    puts [format "eco: %s, %.0f um routed, slew %.3f ns, %d repeaters" \
        [get_full_name $load] $length [pin_slew $load] $count]

    # Insert from the load back to the driver
    foreach point [lreverse [lindex $best 1]] {
        lassign [off_macros {*}$point] x y
        insert_buffer -buffer_cell $repeater_cell -load_pins $load \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_repeater
        if {[sta::object_type $load] eq "Port"} {
            set db_net [[sta::sta_to_db_port $load] getNet]
        } else {
            set db_net [[sta::sta_to_db_pin $load] getNet]
        }
        set load [get_pins [[[$db_net getFirstOutput] getInst] getName]/A]
        incr repeaters
    }
}
puts "eco: $repeaters repeaters on [llength $long_nets] nets"

# Repair slew and capacitance on the extracted nets
repair_design -verbose

# Buffer the drivers of nets still over the limit
# Design repair leaves short nets whose driver is already at its largest
# size, because its estimate finds no place where a buffer helps. A buf_8
# beside the driver takes the whole net.
set buffered 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getBTermCount] > 0} {
        continue
    }
    set driver {}
    set over 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            lappend driver $pin
        }
        if {[pin_slew $pin] > 0.75} {
            set over 1
        }
    }
    if {!$over || [llength $driver] != 1} {
        continue
    }
    lassign [pin_location [lindex $driver 0]] x y
    puts [format "eco: %s drives %s at %.3f ns, buffered" [get_full_name [lindex $driver 0]] \
        [get_full_name $net] [pin_slew [lindex $driver 0]]]
    insert_buffer -buffer_cell $repeater_cell -net $net \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_driver
    incr buffered
}
puts "eco: $buffered drivers buffered"

# Take the hold buffers off paths that miss setup
# Hold repair at global route left a 1.2 ns delay cell (hold21910) on the
# input rxp_req_offset[5], where release_4's routed layout has 0.5 ns of hold
# slack at the fast corner. Hold repair below puts back what that corner
# needs.
set hold_buffers {}
foreach cell [get_cells -quiet hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] < 0} {
        lappend hold_buffers [get_full_name $cell]
    }
}
puts "eco: [llength $hold_buffers] hold buffers on paths that miss setup: $hold_buffers"
if {[llength $hold_buffers] > 0} {
    remove_buffers {*}$hold_buffers
}

# Repair setup, then hold without losing setup
# The hold margin covers the new nets, whose wires are not yet known.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.05 -verbose
report_eco repaired
report_check_types -max_slew -max_capacitance -violators

# Legalize only the new and resized cells
source flow/scripts/padding.tcl
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Route the nets of new, resized and moved cells again
# A cell that keeps its master and place only has the nets that changed on
# its pins routed again, both the old and the new, so that one new buffer on
# a flop's output leaves the flop's clock net alone.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    incr changed
    set names {}
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
        foreach old [lindex [dict get $before $name] 3] new [lindex $state 3] {
            if {$old ne $new} {
                lappend names $old $new
            }
        }
    } else {
        set names [lindex $state 3]
    }
    foreach net_name $names {
        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized, moved or connected again, [dict size $nets] nets to route"

# Remove the antenna diodes of those nets
# Their new routes get diodes of their own from antenna repair.
set removed {}
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}
puts "eco: [llength $removed] antenna diodes removed"

# Give the highest-numbered diodes the names of the removed ones
# Antenna repair crashed (signal 11 in RepairAntennas::setDiodeLoc) on a
# block whose ANTENNA_ numbers had gaps, and ran once they were dense again.
set numbers {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
        lappend numbers $number
    }
}
set numbers [lsort -integer -decreasing $numbers]
set free {}
foreach name $removed {
    if {[regexp {^ANTENNA_([0-9]+)$} $name -> number]} {
        lappend free $number
    }
}
set free [lsort -integer $free]
foreach number $free highest $numbers {
    if {$number eq "" || $highest eq "" || $highest < $number} {
        break
    }
    [$block findInst ANTENNA_$highest] rename ANTENNA_$number
}

# Route the changed nets only
# Where the new routes overflow a gcell, incremental global routing otherwise
# removes the wires of other nets through it and routes them again, 40 nets
# beyond the 259 changed ones in the density-0.54 trial. The detailed router
# clears the few overflowed gcells itself.
global_route -end_incremental -allow_congestion

# Count the nets left without wires
# Incremental global routing also removes the wires of nets that it routes
# again for congestion.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route"

# Save the edited database for the routing sessions (eco_route.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# Routed-database ECO

# Run by the Makefile through ORFS's run target in flow variant eco. It reads
# the routed database of variant base and writes this variant's 5_route.odb,
# from which the ORFS final steps make 6_final.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction rules and cut resistances
# The tech LEF gives no cut resistance, so the vias take the values fitted in
# set_rc.tcl. Each corner gets the kit's rules of its own metal corner.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set cuts {mcon 9.50 via 4.88 via2 3.58 via3 3.49}
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set corners {slow max fast min}

proc extract_corners {when} {
    foreach {corner rc} $::corners {
        set spef $::env(RESULTS_DIR)/5_4_eco_${when}_$rc.spef
        define_process_corner -ext_model_index 0 $rc
        extract_parasitics -ext_model_file $::rules.$rc.calibre
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc report_eco {when} {
    puts [format "eco: %s, %d pins over slew, %d over capacitance, setup %.3f ns, hold %.3f ns" \
        $when [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Read the constraints again on the extracted layout
# Port budgets count from the mean clock arrival, which the SDC measures when
# it is read, so it is read after the parasitics, as sign-off reads it.
proc read_constraints {} {
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Judge the routed layout
extract_corners routed
read_constraints
report_eco routed

# Note each cell's master and place
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental

# Repair slew and capacitance on the extracted nets
# Nets that repair splits or adds carry no parasitics in this session, so the
# 10% margin covers their new wires.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Repair setup, then hold without losing setup
# The hold margin covers the new nets, whose wires are not yet known.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.05 -verbose
report_eco repaired

# Legalize only the new and resized cells
source flow/scripts/padding.tcl
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Route the nets of new, resized and moved cells again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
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
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets to route"
global_route -end_incremental

# Hold the wires that the router misreads
# The installed detailed router reads a routed wire that has an extension
# point as a diagonal segment and stops with DRT-1010. Each net that keeps
# such a wire is routed already, so for the router's passes it is made special
# and its shapes are copied into special wires, which the router reads as
# boxes. Their route guides are dropped, since the router checks that a
# guide covers every pin of a net that has one. The copies go and the nets
# are made ordinary again after routing.
proc has_extension_point {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            return 1
        }
    }
    return 0
}

proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] COREWIRE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
            }
        }
    }
    $net setSpecial
    $net clearGuides
}

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[has_extension_point [$net getWire]]} {
        hold_net $net
        lappend held $net
    }
}
puts "eco: [llength $held] routed nets held as special wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new routes
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}

# Release the held nets
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Clear the tie cell padding before the placement check
# Tie cells of the routed base layout can already have a neighbour inside the
# padding, and sign-off's DRC finds those places clean.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Judge the result
extract_corners final
read_constraints
report_eco final

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Routed-database ECO, trial in the detailed-route step

# Run pdr of runs/eco_1.rst sourced this as POST_DETAIL_ROUTE_TCL, with
# ECO_RCX_RULES set to the kit's rules.openrcx.sky130A.max.calibre. ORFS
# sources it inside a procedure, after the router's own passes and antenna
# repair, while the router keeps its wires. Slew and capacitance are repaired
# against the extracted nets, and core_clk port registers that the tree
# clocks too early get a clock buffer of their own. The constraints are those
# of global routing, with the port budgets counted from the built tree.
global eco_block eco_spef

# Clock arrivals as the port budgets count them
source /opt/signoff/sdc.tcl

set eco_block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_3_eco.spef
set_propagated_clock [all_clocks]

# Extract with the kit's slow rules, which every corner then reads
proc eco_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::eco_spef
    read_spef $::eco_spef
}

# Offset of each core_clk port register from the mean, at the slow corner
# The mean and each register's latency, midway between early and late, are
# those that the port budgets count from. Port registers are those that the
# paths from the rxp_, txp_ and ser_ inputs end on, or that the paths to
# those outputs start from.
proc eco_port_offsets {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set mean [dict get $means slow]
    set ports {rxp_* txp_* ser_*}
    set cells [dict create]
    foreach cell [concat \
            [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only -flat -only_cells] \
            [get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only -flat -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    set offsets {}
    dict for {pin corners} $pins {
        if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend offsets [list $pin [expr {([dict get $corners slow] - $mean) * 1e9}]]
        }
    }
    return $offsets
}

proc eco_report {when} {
    set offsets [eco_port_offsets]
    set furthest 0.0
    foreach item $offsets {
        set furthest [expr {max($furthest, abs([lindex $item 1]))}]
    }
    puts [format "eco: %s, %d pins over slew, %d over capacitance, %d core_clk port registers, furthest %.3f ns from the mean" \
        $when [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $offsets] $furthest]
}

eco_extract
eco_report "routed"

# Note each cell's master and place, and each net's wire, to count what the
# ECO changes
# The router keeps its own wires in this session and routes the changes
# itself. The count of edited wires tests whether repair left wires that the
# router could reject (DRT-1010).
proc eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc eco_wire_path {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set path {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        lappend path $opcode
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend path [$decoder getPoint]
        }
    }
    return $path
}
set before [dict create]
foreach inst [$eco_block getInsts] {
    dict set before [$inst getName] [eco_cell_state $inst]
}
set wires [dict create]
foreach net [$eco_block getNets] {
    dict set wires [$net getName] [eco_wire_path $net]
}
global_route -start_incremental

# Repair slew and capacitance on the extracted nets
# The platform's cells to avoid are set again, since repair otherwise used a
# probe cell, whose output lies on met5. Nets that repair splits or adds have no
# parasitics in this session and count with the Liberty's wire load only, so
# the margin of 10% covers their routing. Repair may resize registers and
# clock gate copies, whose clock nets the router then routes again.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Delay early port registers
# A register that the tree reaches more than 0.4 ns before the mean gets a
# clkbuf_4 ahead of its clock pin, about 0.3 ns at the slow corner and in the
# same proportion to the tree at tt and ff. The early registers of one leaf net
# share it.
set groups [dict create]
foreach item [eco_port_offsets] {
    lassign $item pin offset
    if {$offset < -0.4} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set index 0
dict for {net pins} $groups {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pins \
        -buffer_name eco_port_clock_$index -net_name eco_port_clock_net_$index
    puts "eco: [llength $pins] port registers of $net behind eco_port_clock_$index"
    incr index
}

# Legalize only the new and resized cells
source flow/scripts/padding.tcl
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Clear the padding before the checks
# Two tie cells of the routed release_1 database already had a neighbour
# inside their padding, which its sign-off DRC found clean.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
global_connect

# Count the nets of new, resized and moved cells and the edited wires
set changed 0
set nets [dict create]
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
set edited 0
foreach net [$eco_block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $nets $name]} continue
    set path [eco_wire_path $net]
    if {$path ne "" && (![dict exists $wires $name] || [dict get $wires $name] ne $path)} {
        dict set nets $name $net
        incr edited
    }
}
global_route -end_incremental
puts "eco: $changed cells new, resized or moved, $edited other nets with edited wires, [dict size $nets] nets to route"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log

# Judge the result with new parasitics
# Sign-off judges slew, capacitance and port skew on the final layout. This
# report shows what the ECO left.
eco_extract
eco_report "after the ECO"

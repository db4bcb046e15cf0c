# Routed-database ECO

# Run by the Makefile through ORFS's run target in flow variant eco, after
# eco_extract.tcl and before eco_route.tcl. It reads the routed database of
# variant base, repairs it on the extracted parasitics and saves the edited
# database with the changed nets unrouted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/scripts/eco_common.tcl

# Judge the routed layout
# The parasitics come from a session of their own (eco_extract.tcl).
read_corners 5_4_eco_routed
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

# Save the edited database for the routing sessions (eco_route.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

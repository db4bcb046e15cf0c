# Clock trees

source flow/scripts/padding.tcl
source flow/scripts/clusters.tcl

# ORFS sources this script inside a procedure, so the settings that the
# procedures below read are declared global.
global block db core wire_cap masters
global gate_limit leaf_limit level_limits macro_limits top_limit

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Cells of the tree
set masters [dict create]
foreach {role cell} {
    buffer sky130_fd_sc_hd__clkbuf_16
    inverter sky130_fd_sc_hd__clkinv_16
    gate sky130_fd_sc_hd__sdlclkp_4
} {
    dict set masters $role [$db findMaster $cell]
}

# Net load model
# Wires count at the platform's placement estimate for clock nets (met3) over
# the rectilinear spanning tree of the driver and its loads.
set wire_cap 0.000215

# Tree shape
# Every net of the tree is held under a load in pF, and every register of a
# clock sits at the same depth below its port. A limit is a fanout and a load.
#
# A clock gate copy drives its registers directly, up to 0.038 pF. The
# Liberty gives 0.164 ns into 0.052 pF at the typical corner, and at 0.042 pF
# the routed leaf nets of release_1 reached 161 ps against the 150 ps
# clock-pin limit, because they run longer than their spanning trees. A
# clkbuf_16 leaf drives free registers up to 0.11 pF (0.123 ns into 0.105 pF
# at the typical corner), so free and gated registers are reached in about the
# same time at the slow corner (0.41 and 0.49 ns).
#
# Above the leaves, every level is a clkinv_16 level. At 0.30 pF an inverter
# takes about 0.35 ns with a 0.30 ns output slew at the slow corner, where a
# clkbuf_16 takes 0.59 ns. Level 1 takes up to 32 leaf drivers. Higher levels
# start at 0.40 pF and take more only where a level would not halve its loads.
# At 0.35 pF the RTL of 22c21c0 gave nine level-3 drivers, one more than the
# top net takes, and two more levels with a clkbuf_16 root (3.595 ns of
# insertion at ss in run release_14); at 0.40 pF it has four levels and an
# inverter root (3.264 ns on the placement estimate).
# A macro clock pin has an inverter of its own beside it, within the clock-pin
# slew limit, and the macro levels above reach across the rows with longer
# nets. A top net may carry 0.55 pF, so that four placed top items need no fifth
# level.
set gate_limit {16 0.038}
set leaf_limit {40 0.11}
set level_limits {{32 0.30} {8 0.40}}
set macro_limits {{2 0.12} {8 0.45} {8 0.55}}
set top_limit {8 0.55}

# Add a driver of the given role at the centroid of its loads
# Returns the driver's input pin as an item.
proc add_driver {name role items} {
    global block masters
    set inst [odb::dbInst_create $block [dict get $masters $role] $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    move_loads $items $net
    [$inst findITerm [expr {$role eq "inverter" ? "Y" : "X"}]] connect $net
    place_at $inst [centroid $items]
    dict incr ::tree_cells $role
    return [item [$inst findITerm A]]
}

# Put clkbuf_16 leaves under free registers
proc add_leaves {prefix flops} {
    global leaf_limit
    set inputs {}
    set index 0
    foreach cluster [clusters $flops $leaf_limit] {
        lappend inputs [add_driver "${prefix}_leaf_$index" buffer $cluster]
        incr index
    }
    return $inputs
}

# Copy a clock gate over each cluster of its registers
# The first cluster stays on the original gate. Every copy takes the gate's
# enable and test enable.
proc add_gate_copies {prefix gate flops} {
    global block gate_limit
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set inputs {}
    set index 0
    foreach cluster [clusters $flops $gate_limit] {
        if {$index == 0} {
            set copy $gate
            set net $gated_net
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
            set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
            $net setSigType CLOCK
            [$copy findITerm GATE] connect $enable
            [$copy findITerm SCE] connect $test_enable
            [$copy findITerm GCLK] connect $net
            dict incr ::tree_cells gate_copy
        }
        move_loads $cluster $net
        place_at $copy [centroid $cluster]
        lappend inputs [item [$copy findITerm CLK]]
        incr index
    }
    return $inputs
}

# Add inverter levels over items until one net can take them
# Each level above the first must at least halve the count of items, and
# takes more load per net where it doesn't. With parity set, the count of
# levels is made even (0) or odd (1). Returns the count of levels and the top
# items.
proc add_levels {prefix items limits {parity ""}} {
    global top_limit
    set levels 0
    lassign $top_limit top_fanout top_load
    while {[llength $items] > $top_fanout
            || ([llength $items] > 2 && [net_load $items [beside_macros [centroid $items]]] > $top_load)
            || ($parity ne "" && $levels % 2 != $parity)} {
        incr levels
        lassign [lindex $limits [expr {min($levels, [llength $limits]) - 1}]] fanout load
        while {[llength [set parts [clusters $items [list $fanout $load]]]] > ([llength $items] + 1) / 2
                && $levels > 1 && [llength $items] > 1} {
            set load [expr {$load + 0.05}]
            if {$load > 0.6 + 1e-6} {
                error "clock_tree: $prefix level $levels does not reduce [llength $items] loads at [lmap item $items {lmap v [lrange $item 1 2] {expr {$v / $::um}}}]"
            }
        }
        set inputs {}
        set index 0
        foreach cluster $parts {
            lappend inputs [add_driver "${prefix}_level_${levels}_$index" inverter $cluster]
            incr index
        }
        puts "clock_tree: $prefix level $levels, [llength $inputs] drivers up to [format %.2f $load] pF"
        set items $inputs
    }
    return [list $levels $items]
}

# Build one clock's tree from its port
# Registers and macro clock pins get trees of their own, joined at the top
# net, which the port driver drives through the trunk. The macro tree takes
# the register tree's parity, so that both see the clock's rising edge.
proc build_tree {prefix} {
    global block masters level_limits macro_limits
    set port_net [[$block findBTerm $prefix] getNet]

    # Leaf drivers of registers, and macro clock pins
    set items {}
    set free {}
    set macro_pins {}
    set counts [dict create registers 0 gates 0]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match "sky130_fd_sc_hd__sdlclkp_*" [$master getName]]} {
            $iterm disconnect
            set flops {}
            foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$sink isOutputSignal]} {
                    lappend flops [item $sink]
                }
            }
            set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
            set items [concat $items [add_gate_copies "${prefix}_$name" $inst $flops]]
            dict incr counts registers [llength $flops]
            dict incr counts gates
        } elseif {[$master isBlock]} {
            lappend macro_pins [item $iterm]
        } else {
            lappend free [item $iterm]
            dict incr counts registers
        }
    }
    if {[llength $free]} {
        set items [concat $items [add_leaves $prefix $free]]
    }
    set leaf_drivers [llength $items]

    # Register tree, then the macro tree with the same parity
    # The first macro level keeps each macro clock pin's slew under the
    # clock-pin limit.
    lassign [add_levels $prefix $items $level_limits] levels top
    set tops [list $top]
    if {[llength $macro_pins]} {
        lassign [add_levels ${prefix}_macro $macro_pins $macro_limits [expr {$levels % 2}]] macro_levels macro_top
        lappend tops $macro_top
    }

    # Port drivers, trunks and roots
    # Each tree has a clkinv_16 port driver of its own beside the port, so
    # that the register tree's trunk does not carry the macro tree's branch.
    # With an even count of levels, each tree has a clkinv_16 root at the
    # centroid of its top items, and the trunk drives the root. With an odd
    # count the port driver drives the top items through the trunk, unless
    # that net would carry more than the top limit from the port. The tree
    # then gets a clkbuf_16 root, which keeps the polarity.
    global top_limit
    set suffixes [list "" _macro]
    set index 0
    foreach top $tops {
        set name ${prefix}[lindex $suffixes $index]
        set root_role inverter
        if {$levels % 2} {
            set root_role ""
            if {[net_load $top [port_location $prefix]] > [lindex $top_limit 1]} {
                set root_role buffer
            }
        }
        if {$root_role eq ""} {
            set loads $top
        } else {
            set loads [list [add_driver "${prefix}_root_$index" $root_role $top]]
        }
        puts "clock_tree: $name, top net of [llength $top] loads, [format %.2f [net_load $top [beside_macros [centroid $top]]]] pF"
        set port_driver [odb::dbInst_create $block [dict get $masters inverter] "${name}_port_driver"]
        [$port_driver findITerm A] connect $port_net
        place_at $port_driver [port_location $prefix]
        dict incr ::tree_cells inverter
        set trunk [odb::dbNet_create $block "${name}_trunk"]
        $trunk setSigType CLOCK
        move_loads $loads $trunk
        [$port_driver findITerm Y] connect $trunk
        puts "clock_tree: $name, trunk of [llength $loads] loads, [format %.2f [net_load $loads [port_location $prefix]]] pF"
        incr index
    }
    puts "clock_tree: $prefix, [dict get $counts registers] registers, [dict get $counts gates] gates,\
        [llength $macro_pins] macro pins, $leaf_drivers leaf drivers, $levels levels"
}

proc port_location {name} {
    global core row_height
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set margin [expr {2 * $row_height}]
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - 4 * $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    return [list $x $y]
}

# Strengthen the clock gates
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        $inst swapMaster [dict get $masters gate]
        incr gates
    }
}
puts "clock_tree: $gates clock gates resized to sdlclkp_4"

# Build the trees
set ::tree_cells [dict create buffer 0 inverter 0 gate_copy 0]
foreach clock {core_clk pcs_clk reg_clk} {
    build_tree $clock
}
puts "clock_tree: added [dict get $::tree_cells buffer] clkbuf_16, [dict get $::tree_cells inverter] clkinv_16\
    and [dict get $::tree_cells gate_copy] clock gate copies"

# Supply pins of the new cells
global_connect

# Widen the upper nets of the core_clk register tree
# The trunk, the root's net and the nets of levels 4, 3 and 2 (five depths of
# nets below the port driver) join drivers across the band, up to about 2.4 mm
# of routed wire. With the default rule the router took such nets partly onto
# met1 and met2 (1.3 mm of the root's 2.4 mm net in release_8, and 0.3 mm of a
# level-2 net in the density-0.54 trial), whose resistance at the slow
# corner's maximum RC rules put two top-level inputs over the 0.75 ns slew
# limit (runs/release_8.rst). Global routing keeps nets with the wide rule on
# met3 and met4. Double width halves the resistance, and double spacing keeps
# the coupling of the wider wire down. The macro tree keeps the default rule,
# because its wide nets pushed an SRAM read-data net into a gcell of no
# capacity (runs/cts_3.rst).
create_ndr -name clock_double -width {*2} -spacing {*2}
set wide_nets {}
set nets [list [$block findNet core_clk_trunk]]
set wide_depth 5
for {set depth 0} {$depth < $wide_depth && [llength $nets]} {incr depth} {
    set below {}
    foreach net $nets {
        set register_loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock]
                    && ![string match core_clk_macro_* [$inst getName]]} {
                lappend register_loads $inst
            }
        }
        if {![llength $register_loads]} continue
        assign_ndr -ndr clock_double -net [$net getName]
        lappend wide_nets [$net getName]
        foreach inst $register_loads {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend below [$output getNet]
                }
            }
        }
    }
    set nets $below
}
puts "clock_tree: [llength $wide_nets] core_clk nets at double width and spacing: [lsort $wide_nets]"

# Keep the trees as built
# The flow next clones every clock inverter so that each drives one load, and
# then runs the tree builder, which buffers the port net again. The trees
# above are complete and balanced by their own levels, so both commands are
# replaced for the rest of this step.
rename repair_clock_inverters ""
proc repair_clock_inverters {} {
    puts "clock_tree: clock inverters kept as built"
}
rename clock_tree_synthesis ""
proc clock_tree_synthesis {args} {
    puts "clock_tree: the trees are built, so the tree builder is not run"
}

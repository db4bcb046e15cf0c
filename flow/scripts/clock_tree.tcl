# Clock trees

source flow/scripts/padding.tcl

# ORFS sources this script inside a procedure, so the settings that the
# procedures below read are declared global.
global block db core um row_height clock_buffer gate_master
global leaf_shape group_shape branch_levels macro_shape root_fanout root_wire

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set clock_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]

# Tree shape
# Every register of a clock sits at the same depth below its port: the port
# buffer, for core_clk the trunk buffer, the branch levels, a group driver and
# a leaf. The group driver is a copy of the register's clock gate for gated
# registers and a clkbuf_16 for the others, so gated and free registers are
# balanced. Each clock gate is copied once for every group of its leaves.
#
# A clkbuf_16 leaf drives 16 flops at most within 60 um, which keeps the
# clock-pin slew under 150 ps at the typical corner. A group driver drives 4
# leaves at most within 150 um. Each level above is a fanout, a span (the
# longest side of a cluster) and a wire budget (the star length from the
# cluster's centre), in um. The wire budget keeps every clock net under about
# 0.45 pF, so that its slew stays under the SDC's 0.75 ns at the slow corner.
# Macro clock pins are grouped apart and join the second branch level, so they
# are clocked about two stages before the registers.
set leaf_shape {16 60 800}
set group_shape {4 150 1200}
set branch_levels {{8 400 2000} {6 1000 2000} {4 3000 2000}}
set macro_shape {2 300 800}
set root_fanout 4
set root_wire 2000

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Star length in um from a point to every item
proc star {items point} {
    lassign $point x y
    set length 0
    foreach item $items {
        set length [expr {$length + abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    }
    return [expr {double($length) / $::um}]
}

# Split items {object x y} into location clusters that fit a shape
# A shape is a fanout, a span and a wire budget. Each cut divides the cluster
# across its longer side, so that the parts need about the same number of
# full clusters.
proc clusters {items shape} {
    lassign $shape size span wire
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    if {$count == 1 || ($count <= $size && max($width, $height) <= $span * $::um
            && [star $items [centroid $items]] <= $wire)} {
        return [list $items]
    }
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {$parts / 2}]
    set cut [expr {max(1, min($count - 1, ($count * $first + $parts / 2) / $parts))}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $shape] \
        [clusters [lrange $sorted $cut end] $shape]]
}

proc move_loads {loads net} {
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}

# Add a clkbuf_16 at the centre of its loads
# Returns the buffer's input pin as an item {iterm x y}.
proc add_driver {name loads} {
    global block clock_buffer
    set inst [odb::dbInst_create $block $clock_buffer $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    move_loads $loads $net
    [$inst findITerm X] connect $net
    set location [centroid $loads]
    place_at $inst $location
    incr ::clock_buffers
    return [list [$inst findITerm A] {*}$location]
}

# Put clkbuf_16 leaves under registers
# Returns the leaves' input pins as items.
proc add_leaves {prefix flops} {
    global leaf_shape
    set leaves {}
    set leaf 0
    foreach flop_cluster [clusters $flops $leaf_shape] {
        lappend leaves [add_driver "${prefix}_leaf_$leaf" $flop_cluster]
        incr leaf
    }
    return $leaves
}

# Put leaves and their group drivers under free registers
proc add_free_groups {prefix flops} {
    global group_shape
    set inputs {}
    set group 0
    foreach leaf_cluster [clusters [add_leaves $prefix $flops] $group_shape] {
        lappend inputs [add_driver "${prefix}_group_$group" $leaf_cluster]
        incr group
    }
    return $inputs
}

# Put leaves under a clock gate's registers, and a copy of the gate over
# each group of leaves
# The first group stays on the original gate. Every copy takes the gate's
# enable and test enable.
proc add_gated_groups {prefix gate flops} {
    global block group_shape
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set inputs {}
    set index 0
    foreach leaf_cluster [clusters [add_leaves $prefix $flops] $group_shape] {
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
            incr ::gate_copies
        }
        move_loads $leaf_cluster $net
        set location [centroid $leaf_cluster]
        place_at $copy $location
        lappend inputs [list [$copy findITerm CLK] {*}$location]
        incr index
    }
    return $inputs
}

# Drive items through the branch levels until the root can take them
# Items in joining enter at the second level.
proc add_branches {prefix items joining root_point trunk} {
    global branch_levels root_fanout root_wire
    set level 1
    while {[llength $items] > $root_fanout || ($level == 2 && [llength $joining])
            || $trunk + [star [concat $items $joining] $root_point] > $root_wire} {
        if {$level == 2} {
            set items [concat $items $joining]
            set joining {}
        }
        if {$level <= [llength $branch_levels]} {
            set shape [lindex $branch_levels [expr {$level - 1}]]
        } else {
            set shape [lindex $branch_levels end]
        }
        set inputs {}
        set index 0
        foreach cluster [clusters $items $shape] {
            lappend inputs [add_driver "${prefix}_branch_${level}_$index" $cluster]
            incr index
        }
        set items $inputs
        incr level
    }
    return [concat $items $joining]
}

# Build one clock's tree below the net of its root buffer
# The root point is where the root net's wire starts, after a trunk of the
# given length in um.
proc build_tree {prefix root_net root_point trunk} {
    global macro_shape
    set groups {}
    set free {}
    set macro_pins {}
    set count 0
    set gates 0
    set macros 0
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]

        # Clock gates are copied over their registers
        if {[string match "sky130_fd_sc_hd__sdlclkp_*" [$master getName]]} {
            $iterm disconnect
            set flops {}
            foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$sink isOutputSignal]} continue
                lappend flops [list $sink {*}[iterm_location $sink]]
            }
            set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
            set groups [concat $groups [add_gated_groups "${prefix}_$name" $inst $flops]]
            incr count [llength $flops]
            incr gates
            continue
        }

        # Macro clock pins are taken at the pin
        if {[$master isBlock]} {
            set box [$iterm getBBox]
            lappend macro_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            incr count
            incr macros
            continue
        }
        lappend free [list $iterm {*}[iterm_location $iterm]]
    }
    if {[llength $free]} {
        set groups [concat $groups [add_free_groups $prefix $free]]
        incr count [llength $free]
    }

    # Macro clock pins in small groups, which join the second branch level
    set joining {}
    set index 0
    if {[llength $macro_pins]} {
        foreach cluster [clusters $macro_pins $macro_shape] {
            lappend joining [add_driver "${prefix}_macro_$index" $cluster]
            incr index
        }
    }

    # Branches up to the root
    set top [add_branches $prefix $groups $joining $root_point $trunk]
    move_loads $top $root_net
    puts "clock_tree: $prefix, $count sinks, $gates gates, $macros macro pins, [llength $groups] group drivers, [llength $top] loads on the root"
}

# Add a clkbuf_16 that takes over every load of a net
proc add_root {name net location} {
    global block clock_buffer
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [list $iterm] }
    }
    set inst [odb::dbInst_create $block $clock_buffer $name]
    set out [odb::dbNet_create $block "${name}_clock"]
    $out setSigType CLOCK
    move_loads $loads $out
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    place_at $inst $location
    incr ::clock_buffers
    return $out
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
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock_tree: $gates clock gates resized to sdlclkp_4"

set ::clock_buffers 0
set ::gate_copies 0

# Find the middle band between the macro rows
set south_edges {}
set north_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        lappend south_edges [$box yMax]
    } else {
        lappend north_edges [$box yMin]
    }
}
set band_middle [expr {([tcl::mathfunc::max {*}$south_edges] + [tcl::mathfunc::min {*}$north_edges]) / 2}]

# Core clock trunk
# A clkbuf_16 at the pin drives the trunk straight up the channel to a second
# clkbuf_16 in the middle of the band, the root of the core_clk tree. The
# trunk alone is about 0.2 pF, so the tree's top level gets a buffer of its own.
set pin [port_location core_clk]
set trunk_top [list [lindex $pin 0] $band_middle]
set core_net [[$block findBTerm core_clk] getNet]
set trunk_net [add_root core_clk_port_buffer $core_net $pin]
set root_net [add_root core_clk_trunk_buffer $trunk_net $trunk_top]
build_tree core_clk $root_net $trunk_top 0

# Receive word and register clocks
# Each enters at its edge of the band through a clkbuf_16 at the pin.
foreach clock {pcs_clk reg_clk} {
    set pin [port_location $clock]
    set net [[$block findBTerm $clock] getNet]
    set root_net [add_root ${clock}_port_buffer $net $pin]
    build_tree $clock $root_net $pin 0
}
puts "clock_tree: $::clock_buffers clock buffers and $::gate_copies clock gate copies added"

# Supply pins of the new cells
global_connect

# Leave the tree builder nothing to build
# The trees above are complete, so the tree builder gets only the port net of
# core_clk, which has one load and is left as it is.
set ::env(CTS_ARGS) [list -clk_nets core_clk -buf_list sky130_fd_sc_hd__clkbuf_16 -root_buf sky130_fd_sc_hd__clkbuf_16]

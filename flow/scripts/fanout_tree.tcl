# Scan enable and core reset distribution

# A flop that design repair resizes has the parasitics of every net on its
# inputs estimated again. While scan_en reaches 9,416 pins on one net, each
# such resize costs about a second, and timing-driven global placement spent
# most of its 18 minutes there. Both nets are therefore built as buffer trees
# here, from the first placement, before global placement removes buffers.
# Their nets are held until global placement is done (flow/scripts/
# place_capture.tcl releases them), so that the placer's own repair neither
# removes nor rebuilds them.

# ORFS sources this script inside a procedure
global block buffer_master group_size

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

# A buf_8 takes 32 loads, about 0.06 pF of pins and 0.05 pF of wire
set group_size 32

proc load_item {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads by location into groups of at most size
proc fanout_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set parts [expr {([llength $items] + $size - 1) / $size}]
    set cut [expr {$size * (($parts + 1) / 2)}]
    return [concat [fanout_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [fanout_groups [lrange $sorted $cut end] $size]]
}

proc build_fanout_tree {net_name} {
    global block buffer_master group_size
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "fanout_tree: no net $net_name"
    }
    set prefix [regsub -all {[^A-Za-z0-9_]+} $net_name _]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend items [load_item $iterm]
        }
    }
    set loads [llength $items]

    # Add buffer levels until the source net takes no more than a group
    set level 0
    set buffers 0
    while {[llength $items] > $group_size} {
        incr level
        set inputs {}
        set index 0
        foreach group [fanout_groups $items $group_size] {
            set name "${prefix}_tree_${level}_$index"
            set inst [odb::dbInst_create $block $buffer_master $name]
            set out [odb::dbNet_create $block $name]
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $out
            }
            [$inst findITerm X] connect $out
            $out setDoNotTouch 1
            set x [tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]
            set y [tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            lappend inputs [load_item [$inst findITerm A]]
            incr index
            incr buffers
        }
        set items $inputs
    }
    foreach item $items {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
    }
    $net setDoNotTouch 1
    puts "fanout_tree: $net_name, $loads loads, $level levels, $buffers buffers"
}

build_fanout_tree scan_en
build_fanout_tree core_reset.reset_n
global_connect

# Scan chain stitching

set block [ord::get_db_block]

# Chains by clock domain, one clock to a chain, so no lockup latch is needed
set chains {core_clk {0 1 2 3 4 5} pcs_clk {6} reg_clk {7}}

# Synchronizer first stages are named sync_stage in sync_bit and
# release_sync_stage in reset_sync.
set first_stage {*sync_stage*}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 931 "scan_stitch: port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Sort the scan flops by clock domain
set domain [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 932 "scan_stitch: [$inst getName] is clocked by [llength $clocks] clocks"
    }
    set clock [get_name $clocks]
    if {![dict exists $chains $clock]} {
        utl::error FLW 933 "scan_stitch: [$inst getName] is clocked by $clock, which has no chain"
    }
    dict set domain $inst $clock
    dict lappend flops $clock $inst
}

# Link each flop whose Q drives only the D of one flop of its domain to that
# flop, so that a synchronizer shifts through its own stages in order and no
# first stage gains a second load.
set next [dict create]
set previous [dict create]
dict for {inst clock} $domain {
    set net [pin_net $inst Q]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $other]} continue
    if {[dict get $domain $other] ne $clock || $other eq $inst || [dict exists $previous $other]} continue
    dict set next $inst $other
    dict set previous $other $inst
}

# Build segments, each from a flop without a predecessor
proc segment_from {start} {
    upvar next next visited visited
    set segment {}
    set inst $start
    while {![dict exists $visited $inst]} {
        dict set visited $inst 1
        lappend segment $inst
        if {![dict exists $next $inst]} break
        set inst [dict get $next $inst]
    }
    return $segment
}

set scan_en [port_net scan_en]
set tie_nets {}
set stitched 0
dict for {clock members} $flops {
    set visited [dict create]
    set segments {}
    foreach inst $members {
        if {![dict exists $previous $inst]} { lappend segments [segment_from $inst] }
    }
    # A ring of links has no head, so it is opened at any of its flops.
    foreach inst $members {
        if {![dict exists $visited $inst]} { lappend segments [segment_from $inst] }
    }

    # Order the segments in a snake of 100 um bands across the die
    set ordered {}
    foreach segment $segments {
        lassign [[lindex $segment 0] getLocation] x y
        set band [expr {$y / (100 * [$block getDbUnitsPerMicron])}]
        lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $segment]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Share the flops out among the domain's chains
    set numbers [dict get $chains $clock]
    set total [llength $members]
    set share [expr {double($total) / [llength $numbers]}]
    set parts [lrepeat [llength $numbers] {}]
    set chain 0
    set count 0
    foreach entry $ordered {
        if {$count >= ($chain + 1) * $share && $chain < [llength $numbers] - 1} { incr chain }
        lset parts $chain [concat [lindex $parts $chain] [list [lindex $entry 2]]]
        incr count [llength [lindex $entry 2]]
    }

    # End no chain on a synchronizer's first stage
    # A scan output on a first stage would give it a load beside the next
    # stage. Such a segment is moved to the head of its chain instead.
    set tails {}
    foreach number $numbers part $parts {
        set last [lindex $part end end]
        if {[llength $part] > 1 && [string match $first_stage [$last getName]]} {
            set part [linsert [lrange $part 0 end-1] 0 [lindex $part end]]
        }
        if {[string match $first_stage [[lindex $part end end] getName]]} {
            utl::error FLW 934 "scan_stitch: chain $number can only end on a synchronizer's first stage"
        }

        # Connect the chain from its scan input
        set source [port_net "scan_in\[$number\]"]
        foreach segment $part {
            foreach inst $segment {
                [$inst findITerm SCD] connect $source
                [$inst findITerm SCE] connect $scan_en
                set source [pin_net $inst Q]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm Q] connect $source
                }
            }
        }
        lappend tails $source
        puts "scan_stitch: chain $number on $clock, [llength [concat {*}$part]] flops, ends at [[lindex $part end end] getName]"
    }

    # Drive each scan output from its chain's last flop
    foreach number $numbers tail $tails {
        set bterm [$block findBTerm "scan_out\[$number\]"]
        set old [$bterm getNet]
        if {$old ne "NULL" && $old ne $tail} {
            $bterm disconnect
            lappend tie_nets $old
        }
        $bterm connect $tail
    }
    incr stitched $count
    puts "scan_stitch: $clock, $total flops in [llength $segments] segments, chains $numbers"
}

# Remove tie cells left without a load
# Nets are taken in name order. Their handles sort by memory address, which
# changes from run to run, and the order of removal moves global placement.
set tie_by_name [dict create]
foreach net $tie_nets {
    dict set tie_by_name [$net getName] $net
}
foreach name [lsort [dict keys $tie_by_name]] {
    set net [dict get $tie_by_name $name]
    if {[llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set tie [[lindex $iterms 0] getInst]
        puts "scan_stitch: removing [$tie getName], which drove only scan outputs"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan_stitch: $stitched scan flops stitched into [llength [concat {*}[dict values $chains]]] chains"

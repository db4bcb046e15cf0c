# Scan chain trace

set odb $::env(SCAN_ODB)
set list_file $::env(SCAN_CHAINS)
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 pcs_clk 7 reg_clk}
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "scan_chains: FAIL: $message"
    incr failures
}

# Cells that a scan path or a clock may pass through
proc cell_kind {master} {
    set name [$master getName]
    if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probe_p)_\d+$} $name]} { return buffer }
    if {[regexp {__(inv|bufinv|clkinv|clkinvlp)_\d+$} $name]} { return inverter }
    if {[regexp {__s?dlclkp_\d+$} $name]} { return clock_gate }
    if {[$master findMTerm SCD] ne "NULL"} { return scan_flop }
    return other
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
    }
    return $outputs
}

# Collect the SCD pins and ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way
proc scan_sinks {net parity} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName] $parity]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "scan_flop" && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend sinks [list flop $inst $parity]
        } elseif {$kind in {buffer inverter}} {
            set next_parity [expr {$kind eq "inverter" ? !$parity : $parity}]
            foreach output [output_iterms $inst] {
                set sinks [concat $sinks [scan_sinks [$output getNet] $next_parity]]
            }
        }
    }
    return $sinks
}

# Follow a clock pin back through buffers, inverters and clock gates to a port
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set hops 0} {$hops < 200} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return none }
        set source [$driver getInst]
        switch [cell_kind [$source getMaster]] {
            buffer - inverter { set iterm [$source findITerm A] }
            clock_gate { set iterm [$source findITerm CLK] }
            default { return [[$source getMaster] getName] }
        }
        if {$iterm eq "NULL"} { return none }
    }
    return none
}

read_db $odb
set block [ord::get_db_block]

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "scan_flop"} { incr scan_flops }
}
puts "scan_chains: $odb, $scan_flops scan flops"

# Trace each chain from scan_in to scan_out
set channel [open $list_file w]
set chained 0
set seen [dict create]
dict for {number clock} $chain_clocks {
    set in_port [$block findBTerm "scan_in\[$number\]"]
    set out_name "scan_out\[$number\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
        fail "chain $number has no connected scan_in and scan_out ports"
        continue
    }
    set sinks [scan_sinks [$in_port getNet] 0]
    set flops {}
    set ended 0
    set broken ""
    while {1} {
        set next_flops {}
        set ports {}
        foreach sink $sinks {
            lassign $sink kind object parity
            if {$kind eq "flop"} { lappend next_flops [list $object $parity] }
            if {$kind eq "port" && [string match scan_out* $object]} { lappend ports [list $object $parity] }
        }
        if {[llength $next_flops] + [llength $ports] != 1} {
            set names [lmap entry $next_flops {[[lindex $entry 0] getName]}]
            set broken "after position [llength $flops] it reaches [llength $next_flops] scan inputs ($names) and [llength $ports] scan outputs ([lmap entry $ports {lindex $entry 0}])"
            break
        }
        if {[llength $ports]} {
            lassign [lindex $ports 0] port out_parity
            if {$port ne $out_name} {
                set broken "it ends at $port"
            } else {
                set ended 1
            }
            break
        }
        lassign [lindex $next_flops 0] inst parity
        if {[dict exists $seen $inst]} {
            set broken "[$inst getName] is reached twice"
            break
        }
        dict set seen $inst 1
        lappend flops [list $inst $parity]

        # Leave through whichever flop output carries the chain on
        set sinks {}
        foreach pin {Q Q_N} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin_parity [expr {$pin eq "Q_N" ? !$parity : $parity}]
            foreach sink [scan_sinks [$iterm getNet] $pin_parity] {
                if {[lindex $sink 0] eq "flop" || [string match scan_out* [lindex $sink 1]]} { lappend sinks $sink }
            }
        }
    }
    if {!$ended} {
        fail "chain $number is broken: $broken"
        continue
    }

    # Check that the chain shifts on one clock
    set clocks [dict create]
    foreach entry $flops {
        dict incr clocks [clock_port [lindex $entry 0]]
    }
    if {[dict keys $clocks] ne [list $clock]} {
        fail "chain $number should shift on $clock only, its flops are clocked by [dict keys $clocks]"
    }
    set length [llength $flops]
    puts "scan_chains: chain $number on $clock, $length flops, output inversion $out_parity"
    puts $channel [list chain $number $clock $length $out_parity]
    set position 0
    foreach entry $flops {
        lassign $entry inst parity
        puts $channel [list flop $number $position $parity [$inst getName]]
        incr position
    }
    incr chained $length
}
close $channel

if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on the chains"
}
if {$failures} {
    puts "scan_chains: FAIL, $failures faults"
    exit 1
}
puts "scan_chains: PASS, $chained flops on [dict size $chain_clocks] chains"

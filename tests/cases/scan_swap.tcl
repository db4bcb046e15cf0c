# Bad scan case: two flops of chain 3 change places

# The flops at positions 100 and 900 trade their scan inputs, and so do the
# flops after them. The chain keeps its length and its ends, so only the
# order of its flops is wrong.
if {[llength $argv] != 3} {
    puts stderr "usage: scan_swap.tcl CHAINS NETLIST EDITED"
    exit 2
}
lassign $argv chains_file netlist edited
set chain 3
set positions {100 900}

# Find the four flops in the traced chain
set channel [open $chains_file r]
set flops [dict create]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "flop" && [lindex $line 1] == $chain} {
        dict set flops [lindex $line 2] [regsub -all {\\(.)} [lindex $line 4] {\1}]
    }
}
close $channel

set channel [open $netlist r]
set text [read $channel]
close $channel

# Locate the SCD connection of an instance
proc scd_range {name} {
    upvar text text
    set start [string first "\\$name " $text]
    if {$start < 0} { set start [string first " $name (" $text] }
    if {$start < 0} { error "instance $name is not in the netlist" }
    set end [string first ";" $text $start]
    if {![regexp -indices -start $start {\.SCD\(\s*([^()]*?)\s*\)} $text match net] || [lindex $match 1] > $end} {
        error "instance $name has no SCD connection"
    }
    return $net
}

# Swap the scan inputs of each pair, the later place in the text first
# An escaped net name needs the space that ends it.
foreach offset {0 1} {
    set first [dict get $flops [expr {[lindex $positions 0] + $offset}]]
    set second [dict get $flops [expr {[lindex $positions 1] + $offset}]]
    set first_range [scd_range $first]
    set second_range [scd_range $second]
    set first_net [string range $text {*}$first_range]
    set second_net [string range $text {*}$second_range]
    set edits [list [list {*}$first_range "$second_net "] [list {*}$second_range "$first_net "]]
    foreach edit [lsort -index 0 -integer -decreasing $edits] {
        set text [string replace $text {*}$edit]
    }
    puts "scan_swap: $first takes SCD from $second_net, $second from $first_net"
}

set channel [open $edited w]
puts -nonewline $channel $text
close $channel

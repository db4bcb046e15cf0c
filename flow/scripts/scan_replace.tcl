# Scan flop replacement

# Swap every flop for its scan twin before placement, so that placed timing
# counts the scan mux. The chains are stitched after the first placement.
proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

set flops [count_masters {__e?df}]
scan_replace
set scan [count_masters {__se?df}]
set left [count_masters {__e?df}]
puts "scan_replace: $flops flops, $scan scan flops after replacement, $left left"
if {$left} {
    utl::error FLW 921 "scan_replace: $left flops have no scan twin"
}

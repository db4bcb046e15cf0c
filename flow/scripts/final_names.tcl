# Net names for the final netlist

# Verilog keeps nets and instances in one name space, and a netlist reader
# such as Yosys rejects a net that has the name of an instance. The scan
# enable and reset trees name each net after its buffer, so such a net takes
# a suffix before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "final_names: $renamed nets renamed"

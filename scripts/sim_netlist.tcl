# Simulation netlist from a database

# Leave out the cells that the flow's final netlist leaves out: taps, fill,
# antenna diodes and other masters with no logic.
read_db $::env(SIM_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
                || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $::env(SIM_NETLIST)]
write_verilog -remove_cells $physical $::env(SIM_NETLIST)
puts "sim_netlist: $::env(SIM_NETLIST) from $::env(SIM_ODB), [llength $physical] physical masters left out"

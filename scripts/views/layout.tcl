# Netlists and abstract of the routed block

set start [clock seconds]
set dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# Write the netlists
# The plain netlist leaves out fill, taps and antenna diodes, as the flow's
# own netlist does. The netlist with supplies keeps every cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ni {CORE BLOCK}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $dir/fcal_port.v
write_verilog -include_pwr_gnd $dir/fcal_port.pg.v
puts "views: netlists written, [llength $physical] physical-only masters left out of fcal_port.v"

# Write the abstract
write_abstract_lef $dir/work/fcal_port.abstract.lef

# Remove the met5 and well obstructions
# write_abstract_lef covers the met5 straps with one obstruction, which would
# hide the supply pins on them. The wells are no routing layers and hold most
# of its shapes.
set channel [open $dir/work/fcal_port.abstract.lef r]
set lines [split [read $channel] \n]
close $channel
set kept {}
set skip 0
set inside 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in {met5 nwell pwell}}]
    }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0; set skip 0 }
    if {!$skip} { lappend kept $line }
}
set channel [open $dir/fcal_port.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views: $dir/fcal_port.lef, [expr {[llength $lines] - [llength $kept]}] obstruction lines on met5 and the wells removed"

puts "views: layout views in [expr {[clock seconds] - $start}] s"

# Read back the abstract against the netlist

set name [file tail $::env(VIEWS_LEF)]
set failures {}

# Read the netlist on the kit's views
# The check needs no timing views, so the warning for each cell without one is
# left out.
suppress_message ORD 2011
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_MACRO_LEF)
read_verilog $::env(VIEWS_NETLIST)
link_design fcal_port
set ports [[ord::get_db_block] getBTerms]

# Read the abstract
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster fcal_port]
if {$master eq "NULL"} {
    puts "check_lef: FAIL, $name holds no macro fcal_port"
    exit 1
}

# Count the shapes of a pin by layer
proc pin_layers {mterm} {
    set layers {}
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] { dict incr layers [[$box getTechLayer] getName] }
    }
    return $layers
}

# Check that every port is a pin with shapes
set signal_layers {}
foreach port $ports {
    set mterm [$master findMTerm [$port getName]]
    if {$mterm eq "NULL"} {
        lappend failures "port [$port getName] of the netlist is not a pin"
        continue
    }
    if {[$mterm getIoType] ne [$port getIoType]} {
        lappend failures "pin [$port getName] is [$mterm getIoType], the netlist has [$port getIoType]"
    }
    set layers [pin_layers $mterm]
    if {![dict size $layers]} {
        lappend failures "pin [$port getName] has no shape"
    }
    foreach layer [dict keys $layers] { dict incr signal_layers $layer }
}

# Check that the only other pins are the met5 supplies
set names [lmap port $ports { $port getName }]
set supplies {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {$pin in $names} continue
    set layers [pin_layers $mterm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend failures "pin $pin is not a port of the netlist"
    } elseif {[dict keys $layers] ne "met5"} {
        lappend failures "supply pin $pin has shapes on [dict keys $layers], only met5 straps expected"
    } else {
        lappend supplies "$pin [dict get $layers met5]"
    }
}
if {[llength $supplies] != 2} {
    lappend failures "[llength $supplies] supply pins on met5, VDD and VSS expected"
}

# Check the obstructions on met1 to met4 and none on met5
set obstructed {}
foreach box [$master getObstructions] { dict incr obstructed [[$box getTechLayer] getName] }
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $obstructed $layer]} { lappend failures "no obstruction on $layer" }
}
if {[dict exists $obstructed met5]} {
    lappend failures "[dict get $obstructed met5] obstructions on met5 over the supply pins"
}

if {[llength $failures]} {
    foreach failure $failures { puts "check_lef: FAIL, $name, $failure" }
    exit 1
}
puts "check_lef: PASS, $name, [llength $ports] ports of the netlist are pins on\
    [join [lmap {layer count} $signal_layers {string cat "$layer ($count)"}] {, }],\
    met5 straps [join $supplies {, }], obstructions on [join [dict keys $obstructed] {, }]"

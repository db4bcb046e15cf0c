# Layout picture

# Draw the placed design as an SVG: cell density in 10 um bins without taps,
# SRAMs with their dout1 edge, blockages and pins, and, when IMAGE_CONGESTION
# names a global-route congestion report, each overflowing routing cell in red.
# ImageMagick turns it into the PNG.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]
set scale [expr {1200.0 / $width}]
set bin 10.0

proc y_of {y} {
    upvar height height scale scale
    return [format %.1f [expr {($height - $y) * $scale}]]
}

# Sum the cell area in each bin
# A picture of routed nets leaves the cells out, since fill covers every row.
set net_names [expr {[info exists ::env(IMAGE_NETS)] ? $::env(IMAGE_NETS) : ""}]
set density [dict create]
foreach inst [expr {[llength $net_names] ? {} : [$block getInsts]}] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2 / $um / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $um / $bin)}]
    dict incr density "$column,$row" [expr {[$master getWidth] * [$master getHeight]}]
}

set channel [open $::env(IMAGE_SVG) w]
puts $channel "<svg xmlns='http://www.w3.org/2000/svg' width='1200' height='[expr {int($height * $scale)}]'>"
puts $channel "<rect width='100%' height='100%' fill='#ffffff' stroke='#000000'/>"

# Cells, darker where denser
set full [expr {$bin * $bin * $um * $um}]
dict for {key area} $density {
    lassign [split $key ,] column row
    set share [expr {min(1.0, $area / $full)}]
    set shade [expr {int(235 - 200 * $share)}]
    set x [format %.1f [expr {$column * $bin * $scale}]]
    set y [y_of [expr {($row + 1) * $bin}]]
    set size [format %.2f [expr {$bin * $scale}]]
    puts $channel "<rect x='$x' y='$y' width='$size' height='$size' fill='rgb($shade,$shade,255)'/>"
}

# Blockages and SRAMs
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "<rect x='[format %.1f [expr {[$box xMin] / $um * $scale}]]' y='[y_of [expr {[$box yMax] / $um}]]' width='[format %.1f [expr {[$box getDX] / $um * $scale}]]' height='[format %.1f [expr {[$box getDY] / $um * $scale}]]' fill='none' stroke='#40a040' stroke-dasharray='4,3'/>"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {[$box xMin] / $um * $scale}]
    set y [y_of [expr {[$box yMax] / $um}]]
    puts $channel "<rect x='[format %.1f $x]' y='$y' width='[format %.1f [expr {[$box getDX] / $um * $scale}]]' height='[format %.1f [expr {[$box getDY] / $um * $scale}]]' fill='#e8b0b0' stroke='#a02020'/>"
    # Mark the dout1 edge
    set edge [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMax]}]
    puts $channel "<line x1='[format %.1f $x]' y1='[y_of [expr {$edge / $um}]]' x2='[format %.1f [expr {[$box xMax] / $um * $scale}]]' y2='[y_of [expr {$edge / $um}]]' stroke='#a02020' stroke-width='3'/>"
}

# Overflowing routing cells, drawn larger than they are so that they show
if {[info exists ::env(IMAGE_CONGESTION)] && $::env(IMAGE_CONGESTION) ne ""} {
    set report [open $::env(IMAGE_CONGESTION) r]
    set cells 0
    foreach line [split [read $report] \n] {
        if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
        set x [expr {($x1 + $x2) / 2 * $scale}]
        set y [y_of [expr {($y1 + $y2) / 2}]]
        puts $channel "<rect x='[format %.1f [expr {$x - 4}]]' y='[format %.1f [expr {$y - 4}]]' width='8' height='8' fill='#ff0000'/>"
        incr cells
    }
    close $report
    puts "layout_image: $cells overflowing routing cells from $::env(IMAGE_CONGESTION)"
}

# Routed wires of the nets in IMAGE_NETS, coloured by layer
if {[llength $net_names]} {
    set colors {met1 #e02020 met2 #f08000 met3 #20a020 met4 #2040e0}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            puts "layout_image: FAIL, $name has no routed wire"
            exit 1
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set previous {}
        set length 0.0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
                set previous {}
            } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous] && $point ne $previous} {
                    lassign $previous x1 y1
                    lassign $point x2 y2
                    set color [expr {[dict exists $colors $layer] ? [dict get $colors $layer] : "#000000"}]
                    set left [expr {min($x1, $x2) / $um * $scale - 1.5}]
                    set top [expr {[y_of [expr {max($y1, $y2) / $um}]] - 1.5}]
                    set across [expr {abs($x2 - $x1) / $um * $scale + 3}]
                    set down [expr {abs($y2 - $y1) / $um * $scale + 3}]
                    puts $channel "<rect x='[format %.1f $left]' y='[format %.1f $top]' width='[format %.1f $across]' height='[format %.1f $down]' fill='$color'/>"
                    set length [expr {$length + (abs($x2 - $x1) + abs($y2 - $y1)) / $um}]
                }
                set previous $point
            }
        }
        puts "layout_image: $name, [format %.0f $length] um of wire drawn"
    }
}

# Pins
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set color [expr {[string match *clk [$bterm getName]] ? "#d00000" : "#202020"}]
        puts $channel "<circle cx='[format %.1f [expr {([$box xMin] + [$box xMax]) / 2 / $um * $scale}]]' cy='[y_of [expr {([$box yMin] + [$box yMax]) / 2 / $um}]]' r='1.5' fill='$color'/>"
    }
}
puts $channel "</svg>"
close $channel
puts "layout_image: $::env(IMAGE_SVG), [dict size $density] bins of cells"

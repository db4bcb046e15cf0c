# SRAM placement

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.46 * $um)}]

# Columns from west to east. The south row keeps R0 and the north row is
# mirrored (MX), so that every dout1 edge faces the middle band.
set south {rx_buffer0_bank0 rx_buffer1_bank0 rx_buffer2_bank0 tx_buffer_bank0 exchange_table}
set north {rx_buffer0_bank1 rx_buffer1_bank1 rx_buffer2_bank1 tx_buffer_bank1 login_context}

# Find the SRAMs by master and wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        utl::error FLW 901 "unexpected macro [$inst getName] of [$master getName]"
    }
    set wrapper [regsub {[./]macro$} [$inst getName] {}]
    if {$wrapper ni [concat $south $north]} {
        utl::error FLW 902 "SRAM [$inst getName] has no place in the floorplan"
    }
    dict set macros $wrapper $inst
}
foreach wrapper [concat $south $north] {
    if {![dict exists $macros $wrapper]} {
        utl::error FLW 903 "SRAM $wrapper.macro is missing from the netlist"
    }
}

set sample [dict get $macros [lindex $south 0]]
set width [[$sample getMaster] getWidth]
set height [[$sample getMaster] getHeight]
set channel [expr {round($::env(MACRO_CHANNEL) * $um)}]
set gap [expr {round($::env(MACRO_EDGE_GAP) * $um)}]

# Centre the rows across the core, on the site grid
set span [expr {5 * $width + 4 * $channel}]
set west [expr {[$core xMin] + ([$core dx] - $span) / 2}]
set west [expr {[$core xMin] + (($west - [$core xMin]) / $site) * $site}]

# Put each row's pin edge 0.8 um outside a global-routing cell boundary
# Global routing cells are 6.9 um square from the die origin. A cell that a
# macro edge cuts has no vertical capacity, so the top-edge pins of a macro
# (1.06 um long) must lie wholly in the cell that the edge cuts, next to a
# cell that is wholly outside. With the pins across a cell boundary, the
# first trial overflowed along every south macro (runs/route_1). The north
# row's pin edge is its lower edge, 0.8 um above a boundary, and the south
# row's is its upper edge, 0.8 um below one.
set grid [expr {round(6.9 * $um)}]
proc snap_edge {y grid offset} {
    return [expr {$offset + round(double($y - $offset) / $grid) * $grid}]
}
set north_offset [expr {round(0.8 * $um)}]
set south_offset [expr {$grid - round(0.8 * $um)}]

# Keep the rows about 40 um in from the core edge
# Every macro edge has pins, so the outer strip holds rows for the write data,
# the read addresses and the clk0 buffers. Its rows and the channels are far
# wider than the 14 um below which a row segment gets no tap, so the macros
# need not stand flush with the core edge.
set south_y [expr {[snap_edge [expr {[$core yMin] + $gap + $height}] $grid $south_offset] - $height}]
set north_y [snap_edge [expr {[$core yMax] - $gap - $height}] $grid $north_offset]

# Place both rows
set column 0
foreach lower $south upper $north {
    set x [expr {$west + $column * ($width + $channel)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    foreach wrapper [list $lower $upper] y [list $south_y $north_y] orient {R0 MX} {
        set inst [dict get $macros $wrapper]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "macro_place: [$inst getName] at [expr {double($x) / $um}] [expr {double($y) / $um}] $orient"
    }
    incr column
}

# Cover the channels between macros with soft blockages
# The placer otherwise fills the channels, and global routing then overflows
# at their mouths.
foreach row [list $south $north] {
    set previous ""
    foreach wrapper $row {
        set box [[dict get $macros $wrapper] getBBox]
        if {$previous ne ""} {
            set blockage [odb::dbBlockage_create $block [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
            $blockage setSoft
        }
        set previous $box
    }
}
puts "macro_place: [dict size $macros] SRAMs placed, [llength [$block getBlockages]] channel blockages"

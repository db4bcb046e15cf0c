route_1: global routing of the stock tree
=========================================

This run took the stock-tree database of cts_1 into ``make route`` at 8
threads. Global routing ended with overflow after 30 extra iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            558696        175683           31.45%             0 /  0 /  0
  met2            580581        162003           27.90%             0 /  3 / 53
  met3            615868        150391           24.42%             1 /  1 / 46
  met4            395116         50741           12.84%             1 /  2 / 18
  Total          2150261        538818           25.06%             2 /  6 / 117
  [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 61 overflowing routing cells lies in the row from y = 455.4
to 462.3 um, along the upper edge of the south macros, where their read data
and read address pins are (``runs/route_1/congestion.png``, red). The report
gives them no vertical capacity::

  violation type: Vertical congestion
	srcs: net:rx_buffer1_bank0.read_data\[11\] net:clknet_leaf_315_core_clk_tap_regs
	comment: capacity:1 usage:2 overflow:1
	bbox = (841.8000, 455.4000) - (848.7000, 462.3000) on Layer -

Routing cells are 6.9 um square from the die origin, and a cell that a macro
edge cuts has no vertical capacity. The south macros' upper edge stood at
456.2 um, 0.8 um above a cell boundary, so the pins, 1.06 um long, crossed the
boundary at 455.4 um into a cell inside the macro. The north row, whose pin
edge is 0.8 um above a boundary as well, lies the other way round: its pins
are wholly in the cut cell, next to one that is wholly outside, and it had no
overflow.

The fix puts the south row's upper edge 0.8 um below a boundary, at 461.5 um,
so that both rows have the same relation to the grid
(``flow/scripts/macro_place.tcl``); the floorplan check holds it. Usage is a
quarter of the capacity on every layer, so the layer adjustments were left as
they are. Detailed routing did not start.

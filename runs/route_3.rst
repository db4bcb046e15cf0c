route_3: the redesigned clock tree, routed, and the whole sign-off run
======================================================================

This run built the design from the flow of commit bb04756 (RTL of 04821c8):
placement at density 0.60 with the scan enable and reset trees (place_5),
the clock trees of ``flow/scripts/clock_tree.tcl`` (cts_2), global and
detailed routing, fill and GDS, with the clock tree and later stages on 8
threads. ``signoff run signoff/fcal_port.toml`` then judged it, and the
project's own checks ran with ``make insertion-delay``, ``make
insertion-corners``, ``make tree-insertion``, ``make scan-shift``, ``make
four-state``, ``make check-withdrawn-final`` and ``make check-floorplan``.

Flow
----

================================  ==============================================
Stage                             Result
================================  ==============================================
Clock trees (47 s)                189 clkbuf_16, 154 clkinv_16 and 1,469 clock
                                  gate copies for the three clocks; the repair
                                  after the tree buffered 165 enable and other
                                  nets, found no setup miss and added 432 hold
                                  buffers; core_clk 3.322 ns with placement
                                  parasitics
Global route (14 min)             no overflow after extra iterations; one setup
                                  endpoint repaired, 464 hold endpoints
                                  repaired to 0.15 ns; worst setup -0.27 ns
                                  with global-route parasitics after the
                                  diodes
Antennas                          6,144 diodes on 1,271 nets at global route
                                  (30% margin), 235 more after detailed route,
                                  then no violation
Detailed route (70 min)           0 violations after 22 iterations in two
                                  passes (37,397 at the first), 3,662 mm of
                                  wire, 402,670 vias
Final                             0.141 W at ss from the flow's own report,
                                  14.8 mW of it in the clock network
================================  ==============================================

The first final report wrote a netlist in which 333 nets of the scan enable
and reset trees had the names of their buffers, and the sign-off run's Yosys
stopped on it::

  ERROR: Cannot add cell `\core_reset_reset_n_tree_1_0' because a signal with the same name was already created

``flow/scripts/final_names.tcl`` now renames such nets before the final
netlist is written, and only the final report and GDS merge ran again.

Clock insertion delay
---------------------

``make insertion-delay`` (slow corner, 5% derate, the flow's ``6_final.spef``;
``runs/route_3/insertion_delay.txt``)::

  core_clk: 8583 sinks, latest 3.923 ns at registers.port_name_low[21]$_DFF_PN0_/CLK, earliest 2.438 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns
  pcs_clk: 648 sinks, latest 2.023 ns, earliest 1.845 ns, no limit
  reg_clk: 85 sinks, latest 1.207 ns, earliest 1.145 ns, no limit

The tree reads 1.67 ns less than route_2's 5.597 ns and still misses 3.5 ns by
0.42 ns. The routed path shows where the placement estimate (3.322 ns) fell
short. The register root drives its four top items across the band, on a net
of 0.598 pF routed against 0.464 pF estimated, and the wire's resistance
brings the next inverter a slow edge, so that stage takes 0.94 ns where the
estimate gave 0.46 ns::

  1    0.054    0.247    0.192    0.192 ^ core_clk (in)
  2    0.391    0.420    0.389    0.581 v core_clk_port_driver/Y (sky130_fd_sc_hd__clkinv_16)
  4    0.598    0.576    0.707    1.288 ^ core_clk_root_0/Y (sky130_fd_sc_hd__clkinv_16)
  3    0.289    0.385    0.937    2.226 v core_clk_level_4_0/Y (sky130_fd_sc_hd__clkinv_16)
  3    0.252    0.271    0.391    2.617 ^ core_clk_level_3_1/Y (sky130_fd_sc_hd__clkinv_16)
  4    0.303    0.329    0.421    3.037 v core_clk_level_2_7/Y (sky130_fd_sc_hd__clkinv_16)
  17   0.229    0.243    0.367    3.405 ^ core_clk_level_1_27/Y (sky130_fd_sc_hd__clkinv_16)
  4    0.040    0.212    0.517    3.922 ^ registers.port_name_low_gate.gate_copy_2/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The tree's load model counts capacitance only, so the long top nets are
under-counted. The next attempt would bound the top nets by their wire
length as well as their load (an H-tree of two-item nets at the top) and
route the trunk and top nets at double width. The typical and fast corners
(``make insertion-corners``) read 1.463 to 2.491 ns and 1.055 to 1.896 ns for
core_clk.

Antenna diodes
--------------

The diodes were counted by the nets they sit on (5_1_grt.odb):

===================================  =====  =======
Nets                                 Nets   Diodes
===================================  =====  =======
with an SRAM input pin               101    1,349
with one load, no SRAM               598    3,601
other                                572    1,194
===================================  =====  =======

The nets with most diodes (up to 55) are single-load nets about 900 um long,
from repair buffers beside the east tables to the ``exchanges.tables``
response registers in the west of the band (for example ``place16398``,
``buf_12`` at x = 2,179 um, to ``response_rdata[7]`` at x = 1,265 um), and
long-wire repeaters to SRAM address pins along the south strip (``wire20698``
to ``rx_buffer2_bank0.macro/addr0[5]``, 570 um). An SRAM input counts
0.06 um2 of gate area, so about 10 um of met3 attached to it alone breaks the
rule at the 30% margin. The diodes follow the long single-load nets that the
placement leaves between the east tables and the west logic, not the margin
alone, and they were added after the last design repair.

Sign-off run
------------

``signoff run signoff/fcal_port.toml -j 7`` took 26 minutes, 336 s of it in
DRC, and read ``signoff/pending`` as route_2 left it::

  SIGNOFF FAIL fcal_port (not signed off): 26 passed; failed: slack, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

========================================  =====================================================
Check                                     Result
========================================  =====================================================
lock, design, size, structure             pass (31,063 synthesized cells)
bench, gatesim, coverage, mutants, rtl    pass
equiv, crossings                          pass
placement, macros, grid, routing,         pass (0 router violations, 3,662 mm of wire)
antenna
power, ir                                 pass (120.9 mW at ss on the workload; 7.75 mV,
                                          0.48% drop)
drc, lvs                                  pass (SRAMs are black boxes in LVS)
corners, parasitics, sdc, constrained,    pass
exceptions, goals
slack                                     FAIL: hold and removal pass everywhere, and the
                                          pending rows of route_2 for them must go; setup
                                          -0.441 ns at ss in func, 11 endpoints
clocks                                    open: core_clk port skew 0.775 ns at ss (262 of
                                          635 registers over), pass at tt and ff
electrical                                open: 2,027 pins over slew at ss, 139 at tt, 41 at
                                          ff; 8 pins over capacitance at ss, 1 at tt
record                                    FAIL: the figures of route_2 in runs/signoff.csv
                                          (setup slack, cell area, wire length, endpoints)
========================================  =====================================================

Before and after
----------------

========================================  ==============  ==============
Figure                                    route_2         route_3
========================================  ==============  ==============
core_clk insertion delay (ss)             5.597 ns        3.923 ns
Port skew, core_clk (ss)                  1.16 ns         0.775 ns
Port skew, core_clk (tt)                  0.60 ns         pass
Setup (ss)                                +0.087 ns       -0.441 ns
Hold, removal                             -0.068, -0.040  pass
Pins over slew (ss)                       1,693           2,027
Pins over capacitance (ss)                11 (dout1)      8 (none dout1)
Antenna diodes                            5,614           6,379
Global placement                          about 30 min    4.5 min
IR drop                                   0.49%           0.48%
========================================  ==============  ==============

The setup miss and the port skew come from the same place. The launch clock
of the worst path passes ``core_clk_level_4_0`` (1.15 ns with sign-off's
extraction), and the capture clock a level-4 inverter with one load
(``core_clk_level_4_2``, 0.32 ns), so the two registers are clocked about
0.97 ns apart. The tree is balanced by stage count, and the routed top nets
make its branches unequal. The slew and capacitance misses sit on nets in and
around the exchange cache that the detailed router took far from their
global routes, and on the diodes.

The skip-io placement (``3_1_place_gp_skip_io``) of this run came from the
first placement at density 0.50, so route_3 is not exactly what ``make``
builds from the committed files. The release run rebuilds every stage.

Not checked
-----------

SRAM timing rests on the typical view with a 10% derate, and SRAM power on
the specification's 6 mW a macro, so those figures are estimates.

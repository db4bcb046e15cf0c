release_3: make signoff from a clean clone of daaaa8d
=====================================================

``make signoff`` ran on a fresh clone of commit daaaa8d, with its own empty
``build/``: clock gate copies at 0.038 pF and the scan outputs' tie cells
removed in name order, with no routed ECO. The layout step took 5,513 s, on
4 threads to placement and 8 from the clock tree on. Its placement, tree and
global route equal runs c60 (``runs/place_6.rst``), which shows that the
placement now repeats.

Flow
----

================================  ==============================================
Stage                             Result
================================  ==============================================
Global route                      no overflow after 19 extra passes; no setup
                                  miss after repair; 5,939 antenna diodes
Detailed route                    0 violations; 228 more diodes after it, then
                                  no antenna violation; 401,826 vias
Final                             121.2 mW at ss on the workload (sign-off)
================================  ==============================================

Clock insertion delay
---------------------

``make insertion-delay`` (slow corner, 5% derate, the flow's ``6_final.spef``;
``runs/release_3/insertion_delay.txt``)::

  core_clk: 8583 sinks, latest 3.359 ns at exchanges.cache.slot[21].tag[2]$_DFF_P_/CLK, earliest 2.326 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns

The routed tree meets 3.5 ns for the first time. The path to the latest
sink::

  1    0.055    0.250    0.194    0.194 ^ core_clk (in)
  2    0.414    0.447    0.412    0.605 v core_clk_port_driver/Y (sky130_fd_sc_hd__clkinv_16)
  3    0.463    0.475    0.662    1.267 ^ core_clk_root_0/Y (sky130_fd_sc_hd__clkinv_16)
  2    0.146    0.220    0.466    1.733 v core_clk_level_4_2/Y (sky130_fd_sc_hd__clkinv_16)
  3    0.291    0.288    0.339    2.071 ^ core_clk_level_3_6/Y (sky130_fd_sc_hd__clkinv_16)
  4    0.261    0.289    0.411    2.482 v core_clk_level_2_18/Y (sky130_fd_sc_hd__clkinv_16)
  32   0.265    0.270    0.367    2.849 ^ core_clk_level_1_64/Y (sky130_fd_sc_hd__clkinv_16)
  5    0.036    0.197    0.508    3.357 ^ exchanges.cache.slot[21].gate.gate_copy_2/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Against release_1, the register root carries three top items on 0.463 pF
where it carried four on 0.598 pF, and the level-4 stage after it takes
0.47 ns where it took 0.94 ns. The smaller gate copies (1,639 for 1,470) also
shorten the last stage. The built tree read 3.208 ns with placement
parasitics (``make tree-insertion``), so routing added 0.15 ns where it had
added 0.73 ns in release_1.

Verdicts
--------

``signoff run signoff/fcal_port.toml`` (the ``command`` step of ``make
signoff``) read the pending rows and ``runs/signoff.csv`` of release_1::

  SIGNOFF FAIL fcal_port (not signed off): 26 passed; failed: clocks, record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

``clocks`` failed only because nothing fails any more under release_1's rows
for port skew and clock-pin slew, and ``record`` because the csv held
release_1's figures. ``signoff run --record`` on the same layout wrote
``runs/signoff.csv`` and gave::

  SIGNOFF FAIL fcal_port (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` now holds only the slew and capacitance rows. With them
and the new csv copied into the same clone, ``signoff run`` on the same layout
gave::

  SIGNOFF OPEN fcal_port (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

========================================  =====================================================
Check                                     Result
========================================  =====================================================
lock, design, size, structure             pass (lock not applicable in a clone that stands
                                          alone)
bench, gatesim, coverage, mutants, rtl    pass (coverage 99.5% lines, 98.6% branches; mutants
                                          96.7% and 95.0%)
equiv, crossings                          pass
placement, macros, grid, routing,         pass (0 router violations, 0 opens, 3,665 mm of
antenna                                   wire)
slack                                     pass: setup +0.209 ns (ss), hold +0.098 ns (ff),
                                          removal +0.150 ns (ff)
clocks                                    pass on the layout: core_clk port skew 0.255 ns at
                                          ss, 0.137 ns at tt, 0.087 ns at ff; clock-pin slew
                                          147.6 ps at tt, no pin over
electrical                                open: 2,104 pins over slew at ss (worst
                                          place14301/A 3.171 ns), 73 at tt, 4 at ff; 3 pins
                                          over capacitance at ss, 1 at tt
power, ir                                 pass (121.2 mW; 7.76 mV, 0.485% on VDD)
drc, lvs                                  pass (SRAMs are black boxes in LVS)
corners, parasitics, sdc, constrained,    pass
exceptions, goals
========================================  =====================================================

The project's own checks of ``scripts/signoff.sh``:

==================  =========  ==============================================
Step                Result     Figure
==================  =========  ==============================================
floorplan           pass       9,276 of 9,276 scan flops on the eight chains,
                               starting utilization 45.1%, 256 read data
                               registers within 28.6 um of their pins
withdrawn           pass       no 512x32 shape in the final netlist
tree                pass       3.208 ns before routing (placement parasitics)
insertion           pass       3.359 ns at ss against 3.5 ns
corners             pass       2.048 ns at tt, 1.499 ns at ff
scan                pass       8 chains, 2,848 shifts, every flop and every
                               scan_out compared
four_state          pass       no control output X or Z after reset
views               pass       pin table of 518 ports (421 west, 20 south, 77
                               east); the LEF and Liberty without
                               ``ser_valid`` failed, as they must
==================  =========  ==============================================

``scripts/signoff.sh`` ended ``signoff: 9 passed, 1 failed`` (command, on the
stale rows) after 8,395 s.

Before and after
----------------

========================================  ==============  ==============
Figure                                    release_1       release_3
========================================  ==============  ==============
core_clk insertion delay (ss)             4.051 ns        3.359 ns
Port skew, core_clk (ss)                  0.739 ns        0.255 ns
Clock pins over 150 ps (tt)               3               0
Setup (ss)                                +0.409 ns       +0.209 ns
Hold (ff)                                 +0.080 ns       +0.098 ns
Pins over slew (ss)                       2,383           2,104
Pins over capacitance (ss)                2               3
IR drop (VDD)                             0.48%           0.485%
========================================  ==============  ==============

``runs/release_3/layout.png`` is the flow's routing picture and
``runs/release_3/clocks.png`` its clock-net picture.

Not checked
-----------

SRAM timing rests on the typical view with a 10% derate, and SRAM power on
the specification's 6 mW a macro, so those figures are estimates.

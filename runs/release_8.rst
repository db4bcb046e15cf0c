release_8: make signoff on the mended RTL
=========================================

``make signoff`` ran on a clean clone of the main line. The clone was made at
68d1b4f and brought to 460f925 (``runs/signoff.csv`` with
``bench_rx_read_cycles`` 5) while synthesis ran. The run was stopped at the
start of the clock tree step and restarted at 6f92076, whose routed layout is
run top_nets_8 (``runs/cts_3.rst``), and stopped again in its ECO. It was then
brought to ea76e16 and restarted, and the flow rebuilt from the clock tree
step on. Between 68d1b4f and ea76e16 only ``flow/scripts/clock_tree.tcl``,
which no stage before the tree reads, and ``runs/signoff.csv`` differ, so the
layout is what a clean run of ea76e16 builds. From the tree to GDS the flow
took 7,895 s on 12 threads.

Layout
------

Synthesis gave 30,843 cells. The tree is release 1.1's, with no wide net.
Global routing converged after its 30 extra passes with no overflow and
4,548,693 um of wire, the same as the trial of b1f4d70 in ``runs/cts_3.rst``,
and detailed routing ended clean after four rounds with antenna repair, in
55 minutes.

Round one of the ECO (variant eco_1) read the routed layout::

  eco: routed, 156 pins over slew, 1 over capacitance, setup 0.393 ns, hold 0.072 ns
  eco: 7 drivers buffered
  eco: repaired, 4 pins over slew, 0 over capacitance, setup 0.393 ns, hold 0.072 ns
  eco: 386 cells new, resized, moved or connected again, 196 nets to route

Its first two routing attempts stopped on DRT-1231 (no access point at the
reset pins of ``initialization.alpa_map[68]`` and ``loop.opn_destination[0]``),
and the third, with both reset nets routed again, was clean. Round two
(variant eco)::

  eco: routed, 12 pins over slew, 0 over capacitance, setup 0.410 ns, hold 0.072 ns
  eco: 4 repeaters on 2 nets
  eco: 1 drivers buffered
  eco: final, 2 pins over slew, 0 over capacitance, setup 0.410 ns, hold 0.072 ns

The two pins left are clock inverter inputs, which the ECO does not touch::

  core_clk_level_4_2/A                    0.75    0.94   -0.19 (VIOLATED)
  core_clk_level_4_1/A                    0.75    0.79   -0.04 (VIOLATED)

They are two of the three loads of the register root's net, which on this
placement spans x = 403 to 1,185 um and y = 745 to 1,083 um (about 2.5 mm of
wire with its branches).

Insertion delay
---------------

``make insertion-delay`` failed, as a listed miss::

  insertion_delay: FAIL, core_clk: 8644 sinks, latest 3.911 ns at exchanges.cache.slot[33].data[10]$_DFF_P_/CLK, earliest 2.461 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns

=====================================  ================  ================  ================
Clock (sinks)                           ss, maximum       tt, nominal       ff, minimum
=====================================  ================  ================  ================
core_clk (8,644)                        2.461 to 3.911    1.431 to 2.252    0.974 to 1.511
pcs_clk (648)                           2.002 to 2.182    1.173 to 1.242    0.795 to 0.840
reg_clk (85)                            1.175 to 1.254    0.671 to 0.722    0.455 to 0.488
=====================================  ================  ================  ================

The built tree read 3.274 ns with placement estimates (``make
tree-insertion``). The stages to the latest sink on the routed layout are in
``runs/cts_3.rst``: the root's net, slow at the level-4 inputs, and the trunk
take most of the 0.41 ns over the limit.

Sign-off command
----------------

::

  FAIL  electrical   17 of 19 items passed, 315 s
          fail slew/func/ss_100C_1v60: 2 pins over; worst core_clk_level_4_2/A 0.9349 ns (at most 0.75), core_clk_level_4_1/A 0.7853 ns (at most 0.75)
          fail slew/shift/ss_100C_1v60: 2 pins over; worst core_clk_level_4_2/A 0.9349 ns (at most 0.75), core_clk_level_4_1/A 0.7853 ns (at most 0.75)
  PASS  slack        45 of 45 items passed, 317 s
  PASS  clocks       22 of 22 items passed, 554 s
  PASS  drc          3 of 3 items passed, 1831 s
  OPEN  record       15 of 18 items passed, 0 s
          fail excepted_endpoints: 2512, recorded as 2566 (within 0.02)
          fail setup_slack_ns: 0.41091, recorded as 0.030867 (within 0.251)
          fail wire_length_um: 3.7072e+06, recorded as 3.5676e+06 (within 7.14e+04)
  SIGNOFF FAIL fcal_port (not signed off): 27 passed; failed: electrical; open: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed: design, size, structure, bench, equiv, rtl,
crossings, placement, antenna, coverage, grid, parasitics, corners, macros,
power, ir, routing, gatesim, constrained, exceptions, sdc, mutants, lvs and
goals. The lock check is not applicable in the clone, which has no lock
folder beside it. The record check compared release_6's layout figures, which
the pending list named, so it was open rather than failed.

=========================================  ==================  ==================
Figure                                     release_6           release_8
=========================================  ==================  ==================
Pins over slew at ss / tt / ff             0 / 0 / 0           2 / 0 / 0
Pins over capacitance                      0                   0
Setup at ss                                +0.031 ns           +0.411 ns
Hold at ff                                 +0.095 ns           +0.072 ns
Removal at ff                              +0.175 ns           +0.171 ns
core_clk port skew at ss / tt / ff         0.360 / 0.204 /     0.411 / 0.225 /
                                           0.133 ns            0.136 ns
Clock-pin slew at tt                       145.5 ps            128.3 ps
IR drop, VDD / VSS                         0.486% / 0.458%     0.484% / 0.459%
Power (workload, ss)                       121.2 mW            121.2 mW
Cell area                                  542,211 um2         550,660 um2
Wire length                                3.568 m             3.707 m
Coverage, lines / branches                 --                  99.4% / 98.5%
Mutants, all / control                     --                  30 of 30 / 17 of 20
Router violations, DRC, LVS                0, clean, pass      0, clean, pass
=========================================  ==================  ==================

The worst setup path is now the input ``txp_data_valid`` to
``transmit_buffer.txp_data_ready``, at +0.411 ns. The mutants check drew a
third surviving control mutant, in ``loop_port``'s own-ARB decode
(``doc/testbench.rst``). ``signoff run --record`` was then run on the same
layout and wrote its 16 figures into ``runs/signoff.csv``. It gave the same
27 passes and the same electrical failure, and its record check failed only
because the pending row for the record no longer covered a miss::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row fcal_port:record: remove the row
          note: 16 figures were written to runs/signoff.csv, not compared

The row was then removed from ``signoff/pending``.

Own checks
----------

::

  signoff: layout passed in 7895 s
  signoff: floorplan passed in 43 s
  signoff: withdrawn passed in 7 s
  signoff: tree passed in 46 s
  signoff: insertion FAILED in 142 s
  signoff: corners passed in 188 s
  signoff: scan passed in 408 s
  signoff: four_state passed in 25 s
  signoff: views passed in 331 s
  signoff: total 9736 s
  signoff: failed: insertion command
  signoff: 8 passed, 2 failed

The scan shift passed through all 8 chains (9,337 flops, 2,868 shifts, after
the swapped chain had failed as it must), and the four-state simulation, the
withdrawn-shape check and the views passed. The layout time counts from the
restart at the clock tree step. ``layout.png`` and ``clocks.png`` are the
flow's routing and clock-net pictures of this layout.

Not checked
-----------

SRAM timing rests on the typical view with a 10% derate, so the setup and
hold figures that cross an SRAM are estimates. The RTL comparison notes that
27 of its 28,834 compare points (bits of the loop initialization buffer) rest
on 20,000 random cycles rather than a proof, LVS treats the SRAMs as black
boxes, and the DRC run did not check density. The ECO's guards against router
and antenna violations left (``doc/design_review.rst``, F1 and F2) did not
fire and were not seen to fail.

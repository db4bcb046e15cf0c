cts_1: clock trees on the place_3 and place_4 databases
=======================================================

These runs built the clock trees on the place_3 database (commit 04821c8,
``core_clk`` at the mouth of the channel east of the centre macro) and on
place_4 (commit a17389c, ``core_clk`` in the channel west of it), and read
the insertion delay with ``scripts/insertion_delay.tcl`` at the slow corner,
with the SDC's derates and placement parasitics. The stock tree first ran in
``make cts`` at 8 threads. The project's own tree builder was then tried on
the same database, one change at a time, each taken from the worst path of the
run before.

Stock tree builder with the trunk
---------------------------------

A clkbuf_16 at the pin and a second one in the middle of the band fed
``core_clk_tap``, and ``clock_tree_synthesis -clk_nets`` built the rest.
The tree builder put the 124 clock gates with the 20 macro pins on a tree of
their own, away from the registers::

  [INFO CTS-0011]  Clock net "core_clk_tap" for macros has 144 sinks.
  [INFO CTS-0011]  Clock net "core_clk_tap_regs" for registers has 2403 sinks.

That tree drove nine of its loads from one clkbuf_16 through 0.73 pF, with a
1.09 ns slew, and each gated net then got two more buffer levels. The gated
flops came last, at 5.31 ns, and the macro pins first, at 1.38 ns.

The repair after the tree also met 789 setup misses on the scan enable pins
(``SCE``) of the receive word and register clock domains. The flow's SDC
bounded ``scan_en`` into those domains by one core_clk period, which the tree's
latency made too short. The test pins change only at the shift rate, so the
flow now bounds their paths by half the shift period (``flow/sdc/func.sdc``).
The sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis and are
not changed by this.

Own tree builder
----------------

``flow/scripts/clock_tree.tcl`` builds all three trees itself and leaves the
tree builder nothing to do. Trials 1 to 8 ran on place_3 and the last three
on place_4. The slew column counts register and macro clock
pins over 150 ps at the typical corner, the sign-off limit.

=====  =========================================================  ==========  ==========  ===========
Trial  Change                                                     Latest      Earliest    Over 150 ps
=====  =========================================================  ==========  ==========  ===========
stock  trunk and ``clock_tree_synthesis``                         5.31 ns     1.38 ns     39
1      own levels, clkbuf_8 groups and leaves                     5.36 ns     2.73 ns     not read
2      clkbuf_16 throughout, clusters limited in span              6.86 ns     3.50 ns     not read
3      clock gates copied over leaf clusters                       5.03 ns     3.56 ns     not read
4      clusters cut by count, trunk buffer removed                 4.38 ns     3.27 ns     not read
5      macro pins grouped apart, joining the second level          4.39 ns     3.41 ns     not read
6      leaf span 160 um, wider branch spans                        4.33 ns     3.09 ns     5,574
7      clkbuf_16 leaves of 60 um under gate copies, wire budgets   5.79 ns     3.62 ns     16
8      trunk buffer again, so the port buffer drives 0.21 pF      5.49 ns     3.45 ns     16
c1     place_4, macro groups of two within 300 um                 5.93 ns     3.22 ns     0
c2     c1 with wire budgets of 1,400 um                           6.88 ns     4.38 ns     0
h      gate copies and leaves own, the rest stock                 5.18 ns     3.31 ns     28
=====  =========================================================  ==========  ==========  ===========

Trial 1 had the port buffer driving the tap net directly, a fault of the
script that trial 2 fixed. Trial 2 showed that a clock gate driving 31 leaves
through 0.52 pF took 2.04 ns, because the registers of one gate are spread
over the cache's whole width, so trial 3 copied the gates over their leaf
clusters. Trials 4 to 6 cut the path from eight stages to six and reached
4.33 ns, but the gate copies then drove their flops directly, and 5,574 clock
pins had more than 150 ps of slew at the typical corner (0.36 ns at worst).

From trial 7 on, every flop hangs on a clkbuf_16 leaf of at most 16 flops
within 60 um, a group driver (a gate copy, or a clkbuf_16 for free registers)
drives at most four leaves, and the upper levels keep each net's star wire
under 2,000 um, so that no net passes the SDC's 0.75 ns slew at the slow
corner. That made the slew clean and added stages. The port buffer of trial 7
drove the trunk and the top level together (0.72 pF, 1.08 ns of slew), so the
trunk buffer came back in trial 8. Trial h left the free registers and the
macros to the stock tree builder, which put the gate copies and the macro
pins on a tree of their own and drove the macros with up to 1.08 ns of slew.

Trial c1 is the committed script and clocks the place_4 database that goes
on to routing. Its worst path, with placement parasitics::

  core_clk (in)                                        0.09
  core_clk_port_buffer/X      1 load  0.21 pF   0.47   0.56
  core_clk_trunk_buffer/X     2 loads 0.35 pF   0.73   1.29
  core_clk_branch_5_0/X       2 loads 0.33 pF   0.80   2.10
  core_clk_branch_4_0/X       4 loads 0.34 pF   0.81   2.90
  core_clk_branch_3_5/X       4 loads 0.28 pF   0.75   3.65
  core_clk_branch_2_13/X      6 loads 0.26 pF   0.68   4.33
  core_clk_branch_1_79/X      8 loads 0.15 pF   0.54   4.87
  ...prefetch_buffer[5].slot_gate.gate_copy_1/GCLK 0.67   5.53
  ...slot_gate_gate_leaf_6/X  4 loads 0.03 pF   0.40   5.93

The 733 group drivers need five branch levels, and every level above the
first costs 0.7 to 0.8 ns for 0.26 to 0.35 pF of wire. The 3.5 ns target is
missed by about 2.4 ns on this estimate. The stock tree reaches its free
registers in 3.72 ns, but its gated registers in 5.31 ns and its macros in
1.38 ns, and its clock-pin slew fails at 39 pins. The balanced tree with a
clean slew was kept, and the insertion delay stays a listed miss until the
routed figure is read.

What was not checked
--------------------

The delays use the platform's placement parasitics for clock nets (met3,
0.215 fF/um), which the routed tree will change. Only trial c1 went on to
routing. The trials ran the tree script and ``detailed_placement`` on a copy
of the placed database, outside the flow, and only c1's script is kept.

release_11: the ECO with a placement estimate beside the extraction
===================================================================

``make signoff`` on a clean clone of 92c6a93 built the RTL of b771a3e, whose
``loop_init`` waits 524,288 word times before its LIP count empties, with an
ECO that made a placement estimate of every net before it read the
extraction, and a third ECO round where the second leaves a pin over a limit.
The aim of the estimate was that design repair would time the nets that it
creates or changes by a placement estimate, where in release_10 it timed new
nets with no wire and left 44 pins over the slew limit. The run stopped in
the ECO's second round, so nothing was judged.

The stages up to detailed routing ran in 62 minutes. Global routing ended with
no overflow, and detailed routing with no violation and 3,814,413 um of wire,
4.6% less than release_10's 3,996,104 um. The tree read 3.401 ns of
insertion delay at ss with placement estimates (``make tree-insertion`` on
its ``4_1_cts.odb``), against 3.359 ns for release_10's tree, whose routed
layout read 3.497 ns::

  core_clk: 8698 sinks, latest 3.401 ns at registers.port_name_high[3]$_DFF_PN0_/CLK,
            earliest 2.499 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns

The ECO's first round put 58 repeaters on 25 long nets with one load, and its
own extraction after routing found 33 pins over the slew limit and one over
its capacitance limit::

  eco: routed, 76 pins over slew, 0 over capacitance, setup 0.309 ns, hold 0.138 ns
  eco: 58 repeaters on 25 nets
  eco: repaired, 0 pins over slew, 0 over capacitance, setup 0.309 ns, hold 0.138 ns
  eco: final, 33 pins over slew, 1 over capacitance, setup 0.309 ns, hold 0.138 ns

The second round had no long net to put repeaters on, and design repair then
stopped::

  eco: 0 repeaters on 0 nets
  [ERROR EST-0104] inconsistent parasitics state
  Error: eco.tcl, 243 EST-0104

In the first round the repeaters' insertions came between the estimate and
design repair, and repair ran. A session on the first round's database that
made the estimate again and read the extraction again before design repair
ran it, but read 4 pins over the slew limit where the extraction gives 33, so
the estimate and the extracted parasitics do not stand side by side in one
session. f9ec012 takes the estimate out and keeps the third round.

Not checked
-----------

Nothing of this layout was judged by the sign-off command or the own checks.
Its RTL is not the present RTL, whose return wait replaced the 524,288-word
waits in 55dbdc2.

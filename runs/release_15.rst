release_15: four register-tree levels, laid out and judged
==========================================================

The layout holds the RTL of 22c21c0, with the marks of init frames and the
LIP deletion of the elasticity buffer, and the flow of 8617526, whose clock
tree starts levels 2 and up at 0.40 pF (``release_14.rst``). It was built in
a clone of 8617526 from release_14's synthesized and placed database, whose
inputs are the same files at both commits, so ``make signoff`` started at the
clock tree and took 7,005 s to GDS on the pinned thread counts. That run was
stopped once the layout and the own checks up to ``make views`` had passed.

``signoff run --only
size,design,bench,placement,routing,power,parasitics,slack,exceptions,constrained,electrical,clocks
--record``, in a second clone of 8617526 whose build folder is this one,
wrote ``runs/signoff.csv`` from this layout. It failed only on the two rows
of ``signoff/pending`` under which nothing failed any more (electrical and
record). Commit bf4255f holds the renewed file and removes the pending list.
``make signoff`` was then run again in the same checkout, pulled to bf4255f:
make found the layout up to date (5 s), and the sign-off command and every
own check ran on it.

Clock tree
----------

The register tree has four levels and a clkinv_16 root::

  clock_tree: core_clk level 1, 80 drivers up to 0.30 pF
  clock_tree: core_clk level 2, 21 drivers up to 0.40 pF
  clock_tree: core_clk level 3, 7 drivers up to 0.40 pF
  clock_tree: core_clk level 4, 3 drivers up to 0.40 pF
  clock_tree: core_clk, top net of 3 loads, 0.41 pF

On the placement estimate it read 3.264 ns, and on the routed database with
the kit's maximum RC rules at ss 3.318 ns::

  insertion_delay: PASS, core_clk: 8723 sinks, latest 3.318 ns at transmit_framer.prefetch_buffer[0].beat[21]$_DFF_P_/CLK,
                   earliest 2.495 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns
    0.694 ns  sky130_fd_sc_hd__clkinv_16   core_clk_port_driver/Y
    1.242 ns  sky130_fd_sc_hd__clkinv_16   core_clk_root_0/Y
    1.729 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_4_1/Y
    2.084 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_3_4/Y
    2.434 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_2_9/Y
    2.779 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_1_31/Y
    3.317 ns  sky130_fd_sc_hd__sdlclkp_4   transmit_framer.prefetch_buffer[0].slot_gate.gate_copy_12/GCLK

At tt it is 1.884 ns and at ff 1.281 ns (``make insertion-corners``). The
port registers of ``core_clk`` lie within 0.355 ns of their mean at ss,
against release_14's 0.503 ns::

  port_skew/func/ss_100C_1v60/core_clk: 0.35509 ns (at most 0.5), exchanges.cache.slot[45].data[62]$_DFF_P_/CLK at 2.573, mean 2.928

Routing and ECO
---------------

Global routing ended with no overflow; detailed routing took 57.9 minutes on
12 threads, from 43,591 violations after its first iteration to none, and
antenna repair left no violation::

  Total          2256375        529986           23.49%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 4631224 um
  post_global_route: 33 pins over slew, 0 over capacitance

The ECO ran its three rounds, and its own extraction after round three
found no pin over a limit::

  round 1  eco: routed, 90 pins over slew, 0 over capacitance, setup 0.300 ns, hold 0.132 ns
           eco: 85 repeaters on 36 nets
           eco: final, 7 pins over slew, 1 over capacitance, setup 0.281 ns, hold 0.134 ns
  round 2  eco: final, 8 pins over slew, 0 over capacitance, setup 0.285 ns, hold 0.134 ns
  round 3  eco: routed, 8 pins over slew, 0 over capacitance, setup 0.285 ns, hold 0.134 ns
           eco: final, 0 pins over slew, 0 over capacitance, setup 0.285 ns, hold 0.134 ns

Sign-off
--------

``make signoff`` at bf4255f, in a checkout whose layout make found up to date,
ran the sign-off command and every own check on it. The command gave::

  SIGNOFF PASS fcal_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed (``signoff: 11 passed, 0 failed``, 1,577 s):
floorplan, withdrawn shapes, tree and routed insertion delay, insertion at
tt and ff, scan shift through all 8 chains, four-state, views and
``make bench-long``. The record check passed 18 of 18 items against the
file renewed from this layout. gatesim passed 24 of 24 runs on the
synthesized and final netlists with the testbench of 22c21c0, the phase of
``+test=errors`` with the BCB5 forms of EOF included. Static IR drop is 7.78 mV
(0.49%) on VDD and 7.37 mV (0.46%) on VSS; mutants 29 of 30 and 18 of 20;
coverage 99.53% of lines and 98.72% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_14
     - release_15
   * - Synthesized cells
     - 32,659
     - 32,659
   * - Cell area (um2)
     - 561,670
     - 559,840
   * - Wire length (um)
     - 3,763,800
     - 3,767,400
   * - Setup slack, all modes (ns)
     - +0.247
     - +0.286
   * - Hold slack (ns)
     - +0.116
     - +0.134
   * - Pins over the slew limit at ss
     - 0
     - 0
   * - Core clock insertion at ss, maximum RC rules (ns)
     - 3.595
     - 3.318 (1.884 at tt, 1.281 at ff)
   * - Core port registers from their mean at ss (ns)
     - 0.503
     - 0.355
   * - Power (mW)
     - 122
     - 121.8

``release_15/layout.png`` is the final layout (the project's image script on
``6_final.odb``).

release_14: the marks and the LIP deletion, laid out and judged
===============================================================

``make signoff`` on a clean clone of 22c21c0 built the RTL with the marks of
init frames (c4aa822, b091a9e) and the LIP deletion of the elasticity buffer
(fe37963), with the ECO's repeaters for SRAM input pins (9c1b759). The layout
took 6,744 s to GDS on the pinned thread counts. The run was stopped after the
own insertion checks had failed and ``make scan-shift`` had passed; the
sign-off command, which runs in the background, ran to its verdict. The own
checks four-state, views and bench-long did not run on this layout.

Synthesis gave 32,659 cells. Global routing ended with no overflow, and
detailed routing took 45.8 minutes on 12 threads, from 43,153 violations after
its first iteration to none, with no antenna violation::

  Total          2256368        529284           23.46%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 4637055 um
  post_global_route: 41 pins over slew, 1 over capacitance

The ECO ran its three rounds. The search for SRAM inputs over 95% of the slew
limit on nets with several loads (9c1b759) put a repeater before eight
receive-buffer data inputs in round one, among 99 repeaters on 46 nets, and
round three left no pin over a limit in its own extraction::

  round 1  eco: routed, 113 pins over slew, 1 over capacitance, setup 0.247 ns, hold 0.118 ns
           eco: final, 42 pins over slew, 0 over capacitance, setup 0.247 ns, hold 0.116 ns
  round 2  eco: final, 3 pins over slew, 0 over capacitance, setup 0.247 ns, hold 0.116 ns
  round 3  eco: final, 0 pins over slew, 0 over capacitance, setup 0.248 ns, hold 0.116 ns

Setup
-----

Setup slack is 0.247 ns, against release_13's 0.035 ns. The worst setup path
at global route, read with the slow Liberty on the global router's estimate,
runs from the input port ``rxp_req_offset[5]`` to
``receive_read.beats_left[4]`` and carries two hold delay cells
(``dlygate4sd3_1``, 1.23 ns each at ss)::

  rxp_req_offset[5] (in)                        8.118
  hold22148/X (sky130_fd_sc_hd__dlygate4sd3_1)  9.347
  ...
  hold22100/X (sky130_fd_sc_hd__dlygate4sd3_1) 14.551
  receive_read.beats_left[4]$_DFF_P_/D         14.758    slack 0.087 ns

At ff alone, the hold slack through ``hold22100`` is 0.752 ns, so that cell
is more than the 0.15 ns hold margin needs there. The first cell is needed:
the input delay of 0 counts from the port registers' mean clock, and this
register's clock arrives 0.29 ns after it at ff. Release_13's worst path was
not read, and its database no longer exists, so whether the same cells set
its 0.035 ns is not known.

Clock tree
----------

The register tree of ``core_clk`` got a fifth level. At 0.35 pF for level 2
and up, level 3 gave nine drivers, one more than the top net takes, so
levels 4 and 5 followed and the odd count of levels gave a clkbuf_16 root::

  clock_tree: core_clk level 1, 80 drivers up to 0.30 pF
  clock_tree: core_clk level 2, 22 drivers up to 0.35 pF
  clock_tree: core_clk level 3, 9 drivers up to 0.35 pF
  clock_tree: core_clk level 4, 5 drivers up to 0.35 pF
  clock_tree: core_clk level 5, 3 drivers up to 0.35 pF

With five levels, the wide rule's five depths end at level 3, so the 22
level-2 nets kept the default rule. The latest sink is behind a gate copy::

  insertion_delay: FAIL, core_clk: 8723 sinks, latest 3.595 ns at receive_framer.header[1].parameter_value[12]$_DFF_P_/CLK,
                   earliest 2.458 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns
    0.655 ns  sky130_fd_sc_hd__clkinv_16   core_clk_port_driver/Y
    1.300 ns  sky130_fd_sc_hd__clkbuf_16   core_clk_root_0/X
    1.715 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_5_0/Y
    2.026 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_4_0/Y
    2.332 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_3_1/Y
    2.688 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_2_6/Y
    3.073 ns  sky130_fd_sc_hd__clkinv_16   core_clk_level_1_22/Y
    3.593 ns  sky130_fd_sc_hd__sdlclkp_4   receive_framer.header[1].parameter_gate.gate_copy_4/GCLK

The tree on the placement estimate (``make tree-insertion``) read 3.678 ns.
Three trees were built on this run's placed database and read the same way,
each changing one setting of ``flow/scripts/clock_tree.tcl``:

==========================================  ========  ===========
Change                                      Levels    Insertion
==========================================  ========  ===========
none (this run)                             5         3.678 ns
top net up to 10 loads                      5         not read
level 3 and up at 0.45 pF                   4         3.329 ns
level 2 and up at 0.40 pF                   4         3.264 ns
==========================================  ========  ===========

The flow takes the last (8617526). The top net of ten loads changed nothing,
because the nine level-3 drivers load the top net over its 0.55 pF.

Sign-off
--------

The command gave::

  SIGNOFF FAIL fcal_port (not signed off): 26 passed; failed: clocks, electrical; open: record;
  not applicable: lock, frozen, rebuilt, levels, faults

* clocks: one port register 2.8 ps over the port skew limit at ss::

    fail port_skew/func/ss_100C_1v60/core_clk: 0.50282 ns (at most 0.5), exchanges.cache.slot[45].data[62]$_DFF_P_/CLK at 2.564, mean 3.067; 1 of 637 port registers over

* electrical failed only on ``signoff/pending``'s electrical row, under
  which nothing failed: no pin is over a slew or capacitance limit at any
  corner.
* record: ``runs/signoff.csv`` holds release_10's figures.
* lock is not applicable in a clone whose parent folder holds no lock.

bench 17 of 17 and gatesim 24 of 24 ran the testbench of 22c21c0, the phase
of ``+test=errors`` with the BCB5 forms of EOF included. slack passed 45 of
45 items, drc, lvs, antenna, routing, ir, power, rtl, equiv and crossings
passed.

``signoff run --only size,design,bench,placement,routing,power,parasitics,slack,exceptions,constrained --record``
on this layout, in a second clone, gave these figures; they were not
committed, since the layout was replaced:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_13
     - release_14
   * - Synthesized cells
     - 32,151
     - 32,659
   * - Cell area (um2)
     - 554,190
     - 561,670
   * - Wire length (um)
     - 3,684,000
     - 3,763,800
   * - Setup slack, all modes (ns)
     - +0.035
     - +0.247
   * - Hold slack (ns)
     - +0.119
     - +0.116
   * - Pins over the slew limit at ss
     - 1
     - 0
   * - Core clock insertion at ss, maximum RC rules (ns)
     - 3.422
     - 3.595 (2.048 at tt, 1.399 at ff)
   * - Power (mW)
     - 121.3
     - 122

``release_14/layout.png`` is the final layout (the project's image script on
``6_final.odb``).

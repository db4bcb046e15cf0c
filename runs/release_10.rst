release_10: the counted-LIP RTL with a port driver for each tree
================================================================

``make signoff`` on a clean clone of e11ecba built the counted-LIP RTL at
placement density 0.54, with a port driver and trunk for each core_clk tree
and the wide rule on the register tree's 36 upper nets (``cts_4.rst``). The
stages up to detailed routing repeat trial grt_w5 exactly: the ORFS logs give
the same database checksums for detailed placement (9c04151759afe8de4577)
and the tree (4d71b5cbd6da3ec19d10).

Detailed routing on 12 threads took 56 minutes and ended with no violation.
Measured before the ECO, with the kit's rules of each corner, the tree read::

  core_clk: 8661 sinks, latest 3.476 ns at initialization.buffer_word[29].value[12]$_DFF_P_/CLK,
            earliest 2.530 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns   (ss, maximum rules)
  latest 1.964 ns (tt, nominal rules), 1.344 ns (ff, minimum rules)

  0.698 ns  clkinv_16  core_clk_port_driver/Y
  1.208 ns  clkinv_16  core_clk_root_0/Y
  1.749 ns  clkinv_16  core_clk_level_4_0/Y
  2.204 ns  clkinv_16  core_clk_level_3_1/Y
  2.620 ns  clkinv_16  core_clk_level_2_7/Y
  2.967 ns  clkinv_16  core_clk_level_1_28/Y
  3.474 ns  sdlclkp_4  initialization.buffer_word[29].gate.gate_copy_12/GCLK

The worst clock-tree input slew at ss with the maximum rules was 0.504 ns
(``core_clk_level_4_0/A``), against 0.654 ns on the density-0.54 trial and
the 0.75 ns limit.

The ECO
-------

The run was stopped as the ECO's first round began, because the ECO trials
on the density-0.54 layout (``cts_4.rst``) showed that the second round
would stop on the wide nets. The checkout was brought to 4bc4213, which
takes the rule off and keeps the wide wires. Its first round rerouted parts
of 10 of the 36 nets (the root net among them), which in the trial had
stopped the second round, so it was stopped again and the checkout brought
to 93ef76c, whose ECO routes the 36 nets whole at the default rule. ``make
signoff`` then ran in the same checkout. The stages up to detailed routing
were up to date, since no input of theirs changes between e11ecba and
93ef76c (the diff touches ``flow/scripts/eco.tcl`` and documents only), and
the ECO, the final steps, the sign-off command and the own checks ran at
93ef76c.

The ECO's first round routed the 36 wide nets whole at the default rule,
with 400 cells new or changed and 307 nets routed, and needed three routing
attempts for two reset pins without an access point (DRT-1231), which the
ECO's retry routes again. Its second round read 26 pins over the slew limit
on the first round's extraction and 2 after its own repair::

  eco: routed, 26 pins over slew, 0 over capacitance, setup 0.333 ns, hold 0.119 ns
  eco: repaired, 2 pins over slew, 0 over capacitance, setup 0.333 ns, hold 0.119 ns
  _24833_/Y                               0.75    0.86   -0.11 (VIOLATED)
  eco_driver23567/A                       0.75    0.86   -0.11 (VIOLATED)

The layout, with fill and GDS, took 2,432 s from the ECO's start.

Results
-------

The own checks::

  signoff: floorplan passed in 40 s
  signoff: withdrawn passed in 5 s
  signoff: tree passed in 36 s
  signoff: insertion passed in 133 s
  signoff: corners passed in 165 s
  signoff: scan passed in 467 s
  signoff: four_state passed in 21 s
  signoff: views passed in 316 s

The insertion delay of the final layout, from the port to the latest of
8,661 sinks, is 3.497 ns at ss with the maximum rules
(``release_10/insertion_ss_max.txt``), 1.985 ns at tt with the nominal rules
and 1.351 ns at ff with the minimum rules. The built tree read 3.359 ns with
placement estimates. The ECO's default-width reroute of the 36 nets cost
0.021 ns against the detailed route before it (3.476 ns).

The sign-off command passed 26 checks and gave, for the rest::

  FAIL  electrical   13 of 19 items passed, 255 s
          fail slew/func/ss_100C_1v60: 44 pins over; worst place18426/A 1.506 ns (at most 0.75), load_slew23566/X 1.506 ns (at most 0.75)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew23566/X 82.06 fF (at most 81.49)
          fail slew/func/tt_025C_1v80: 2 pins over; worst place18426/A 0.872 ns (at most 0.75)
  FAIL  rtl          4 of 6 items passed, 1423 s
          fail registers: 1136 of 9258 registers' next states differ from the RTL: transmit_framer.txp_cmd_ready, credit.credit_nonzero, ...
          fail macros: 5 of 570 macro inputs differ from the RTL: tx_buffer_bank1.macro/csb1, ...
          note: 68 registers of the RTL have no partner: transmit_framer.command_next[0], transmit_framer.command_next[1], ...
          note: 64 registers of the final netlist have no partner: _44194_, _44195_, _44196_, ...
  OPEN  record       14 of 18 items passed, 0 s
          fail cell_area_um2: 5.6641e+05, recorded as 5.5066e+05 (within 1.1e+04)
          fail excepted_endpoints: 2550, recorded as 2512 (within 0.02)
          fail synth_cells: 31879, recorded as 30833 (within 617)
          fail wire_length_um: 3.9961e+06, recorded as 3.7072e+06 (within 7.41e+04)
  SIGNOFF FAIL fcal_port (not signed off): 26 passed; failed: rtl, electrical; open: record; not applicable: lock, frozen, rebuilt, levels, faults

Setup slack is +0.328 ns and hold +0.120 ns (ff), port skew 0.405 ns at ss,
static IR drop 0.486% on the worse rail at 122.2 mW, and DRC and LVS are
clean.

The electrical check failed on 44 pins at ss, none of them on a clock tree.
The worst is one net, ``load_slew23566/X`` to ``place18426/A``, at 1.506 ns
and 82.06 fF; the rest are fanout nets of ``place14462``, ``place14463``,
``_28758_`` and a few others between 0.750 and 0.872 ns. At tt two pins are
over, the same net's. These nets were read under the limit by the second
round's repair on its own estimates, and no third round was run. The record
check was open because ``runs/signoff.csv`` still holds release_8's figures.

The rtl check failed because synthesis left 64 flops of the netlist without
a register name (``_44194_`` and others are already unnamed in
``1_2_yosys.v``), so 68 registers of the RTL, ``transmit_framer``'s
``command_next`` and ``command_status`` among them, have no partner, and the
next states that read them were not matched. The equiv check of the same run
passed. Why those names were lost was not found in this run.

``layout.png`` and ``clocks.png`` are the flow's routing and clock-net
pictures of this layout.

Not checked
-----------

SRAM timing rests on the typical view with a 10% derate, so the setup and
hold figures that cross an SRAM are estimates. ``signoff run --release`` was
not run. After the run, ``signoff run --only
size,design,placement,routing,exceptions,constrained --record`` on this
layout wrote its synthesized cells (31,879), cell area (566,411 um2), wire
length (3,996,104 um) and endpoint counts (47,237 timed, 2,550 excepted) into
``runs/signoff.csv``; setup, hold and power keep release_8's recorded
figures, which this layout's lie within.

cts_4: port drivers, wide upper nets and the ECO's rip-up
========================================================

The density-0.54 trial of release_9 routed clean but read 3.947 ns of core
clock insertion at ss with the maximum RC rules (``release_9.rst``). Its
latest sink, in the exchange cache, is reached through seven stages, and the
routed layout adds 0.64 ns to the placement estimate of the same tree. The
trace of that path at ss with the maximum rules gives the cause::

  stage                 cell delay   wire delay   slew at the next input
  port driver           0.327 ns     0.118 ns     0.501 ns
  root_0                0.616 ns     0.140 ns     0.654 ns
  level_4_1             0.565 ns     0.045 ns     0.375 ns
  level_3_3             0.351 ns     0.017 ns     0.259 ns
  level_2_13            0.399 ns     0.111 ns     0.456 ns

The trunk and the root's net carry most of the delay. The trunk ran 1.8 mm
(78 um of met1 and 189 um of met2) because it also carried the macro tree's
root, 330 um east of the register root. The nets below the root's wide net
kept the default rule, and the router put parts of them on met1 and met2
(level_3_0: 129 um of met1 and 193 um of met2; level_2_13: 295 um of met2).
The floorplan step stores met3 as the lowest clock layer, but global routing
in its own session does not keep the clock nets above it. Setting the range
again in the global-route hook (trial grt_l1) gave the same routes to the
via, so the range is not the lever, and only nets with the wide rule stay on
met3 and met4.

Trials
------

Each trial starts from the density-0.54 placement and was run through
global routing on 4 or 6 threads. The insertion delay is the project's script
at ss on the global router's own parasitic estimate (set_rc.tcl), which read
4.015 ns for the unchanged tree against 3.947 ns routed and extracted with the
maximum rules.

============  ============================================  ==========  ==========
Trial         Change                                        Extra GRT   Insertion
                                                            passes
============  ============================================  ==========  ==========
grt_l1        clock layer range set again before routing    21          4.015 ns
grt_l2        wide rule on the trunk as well                19          3.855 ns
grt_l3        wide rule on the 8 level-3 nets as well       19          3.843 ns
grt_w5        port driver and trunk for each tree, wide     24          3.639 ns
              rule from the register trunk to level 2
              (36 nets)
============  ============================================  ==========  ==========

All four converged with no overflow and kept the wide rule on every net
(no GRT-0273). In grt_w5 the register trunk carries 0.28 pF at placement
against 0.40 pF shared, and the guides of the register tree's upper nets hold
2,171 um of met1 and met2 against 4,444 um before. The second port driver
adds 0.038 pF to the port's own net, which costs about 0.06 ns at the port, so
the placement estimate alone read grt_w5 0.05 ns slower; the global routes
show the gain. The flow takes grt_w5's tree (e11ecba).

The ECO on wide nets
--------------------

The ECO's two rounds were run on the routed density-0.54 trial. Round one
routed, but its incremental global route took 40 nets beyond the 259 that
the ECO had changed, because the new routes overflowed gcells that those
nets crossed, and its detailed routing rerouted parts of the wide nets. The
wide root net came back with 585 um of met1 and 103 um of met2 (none
before), and level_4_1 and level_4_2 with 247 and 193 um of met1. Round two
then stopped::

  Error: core_clk_level_4_0_clock 2 pin not visited #guides = 123
  Error: core_clk_level_4_1_clock 4 pin not visited #guides = 97
  Error: core_clk_root_0_clock 2 pin not visited #guides = 317
  [ERROR DRT-0206] checkConnectivity error.

Three changes were tried on that trial's rounds, each on 3 threads:

- ``-allow_congestion`` on the ECO's incremental global routes, so that only
  the 259 changed nets lose their wires: round one's detailed routing still
  took the root net to 604 um of met1, left it without extracted parasitics
  (its arrival read as no wire at all), and round two stopped again with
  DRT-0206 on the same three nets. The change stays in the flow, since the
  40 extra nets were rerouted for nothing.
- The wide rule taken off before routing, wide wires kept: round one left
  the root net as it was, but rerouted part of level_4_0, and round two
  stopped on that net (``1 pin not visited``, DRT-0206).
- The wires of the wide nets removed and the nets routed whole at the
  default rule along their global-route guides: round one routed the root
  net with 1,338 um of met3 and 788 um of met4 and no met1. This is the
  ECO's rule from 93ef76c.

The figures of the layout that took it are in ``release_10.rst``.

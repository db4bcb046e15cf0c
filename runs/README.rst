====
Runs
====

Each row is a run that decided something. Slack is at the slow corner (ss,
1.60 V, 100 C) with the 5% derate and the specification's uncertainty, read
with placement parasitics and ideal clocks until the clock tree is built, and
from the sign-off command's own extraction for the routed runs. ``signoff.csv``
holds the figures that the command's record check compares against, those
of release_15's layout, written by ``signoff run --only
size,design,bench,placement,routing,power,parasitics,slack,exceptions,constrained,electrical,clocks
--record`` on it in a second clone of 8617526 whose build folder is release_15's.
SRAM timing rests on the typical view with a 10% derate and is an estimate.
Dashes are stages the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS core / pcs / reg (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth_32, synth_48
     - ``synth_cache_size.rst``
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 28,525 and 31,465 cells
   * - place_1
     - ``place_1.rst``
     - detailed placement
     - +0.800 / +6.882 / +3.896
     - 0.000
     - +0.102 (ideal clocks)
     - --
     - --
     - 45.0% start, 46% placed
   * - place_2
     - ``place_2.rst``
     - detailed placement
     - +0.906 / +6.164 / +3.803
     - 0.000
     - +0.112 (ideal clocks)
     - --
     - --
     - 45.1% start, 47% placed
   * - place_3
     - ``place_3.rst``
     - detailed placement
     - +1.021 / +6.696 / +3.784
     - 0.000
     - not read
     - --
     - --
     - 45.1% start
   * - place_4
     - ``place_4.rst``
     - detailed placement
     - +1.068 / +6.637 / +3.690
     - 0.000
     - +0.165 (ideal clocks)
     - --
     - --
     - 45.1% start
   * - cts_1
     - ``cts_1.rst``
     - clock trees (trials)
     - --
     - --
     - --
     - --
     - --
     - insertion 4.33 to 6.88 ns in 12 trials, 5.93 ns kept (estimates)
   * - route_1
     - ``route_1.rst``
     - global routing, failed
     - --
     - --
     - --
     - 117
     - --
     - --
   * - route_2
     - ``route_2.rst``
     - GDS and the whole sign-off run
     - +0.087 / -- / -- (func, ss, extracted; setup met in every group)
     - 0.000
     - -0.068 (one endpoint), removal -0.040
     - 0
     - 0 router, 0 DRC
     - 571,981 um2 of cells, 48.8% final
   * - place_5
     - ``place_5.rst``
     - global placement (timing)
     - +0.81 (density 0.50, ideal clocks)
     - 0.000
     - --
     - --
     - --
     - global placement 17.9 to 4.9 min; CI 777 s
   * - cts_2
     - ``cts_2.rst``
     - clock trees (three attempts)
     - --
     - --
     - --
     - 129 at density 0.65, 0 at 0.60
     - --
     - insertion 3.546 (0.50), 3.254 (0.65), 3.322 ns (0.60), estimates
   * - route_3
     - ``route_3.rst``
     - GDS and the whole sign-off run
     - -0.441 (func, ss, extracted)
     - -1.618
     - pass, removal pass
     - 0
     - 0 router, 0 DRC
     - 534,840 um2 of cells
   * - release_1
     - ``release_1.rst``
     - ``make signoff`` from a clean clone, and ``--release``
     - +0.409 (ss, extracted)
     - 0.000
     - +0.080
     - 0
     - 0 router, 0 DRC
     - 532,650 um2 of cells
   * - m30 (repair margins)
     - ``eco_1.rst``
     - global route (failed)
     - --
     - --
     - --
     - 70
     - --
     - 1,334 placement buffers against 681
   * - g1 (gate copies at 0.038 pF)
     - ``eco_1.rst``
     - global route, on release_1's placement
     - no setup miss after repair (global route estimate)
     - --
     - --
     - 0
     - --
     - insertion 3.161 ns before routing (estimate)
   * - eco1, eco2 (routed ECO)
     - ``eco_1.rst``
     - ECO on release_1's routed database (failed in detailed routing)
     - --
     - --
     - --
     - --
     - stopped on DRT-1010
     - 1,982 slew pins found, 117 buffers and 602 resizes made
   * - release_2
     - ``release_2.rst``
     - ``make signoff`` from a clean clone, global route (failed)
     - --
     - --
     - --
     - 135
     - --
     - --
   * - c60, c55 (placement that repeats)
     - ``place_6.rst``
     - global route
     - --
     - --
     - --
     - 0 at 0.60 and at 0.55
     - --
     - insertion 3.208 ns (0.60), 3.334 ns (0.55) before routing
   * - release_3
     - ``release_3.rst``
     - ``make signoff`` from a clean clone
     - +0.209 (ss, extracted)
     - 0.000
     - +0.098
     - 0
     - 0 router, 0 DRC
     - 533,210 um2 of cells; insertion 3.359 ns
   * - rc1, rc4 (repair margins 20%)
     - ``rc_1.rst``
     - global route (stopped, GRT-0232)
     - --
     - --
     - --
     - 0 before repair
     - --
     - insertion 3.112 ns before routing
   * - rc2 (10% margin, the flow's)
     - ``rc_1.rst``
     - global route
     - --
     - --
     - --
     - 0
     - --
     - 77 slew pins by the fitted estimate; 4,376 diodes
   * - rc3 (density 0.55)
     - ``rc_1.rst``
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - insertion 3.375 ns before routing
   * - rc5 (15%, full routes)
     - ``rc_1.rst``
     - global route
     - --
     - --
     - --
     - 0
     - --
     - 219 slew pins by the fitted estimate; 4,732 diodes
   * - rc2 routed
     - ``rc_1.rst``
     - fill, sign-off electrical check only
     - --
     - --
     - --
     - 0
     - 0 router
     - 115 slew pins at ss (worst 1.856 ns), 0 capacitance
   * - rc6 (port buffers at their pins)
     - ``rc_1.rst``
     - global route (stopped, GRT-0232)
     - --
     - --
     - --
     - 0 before repair
     - --
     - insertion 3.278 ns before routing
   * - release_4
     - ``release_4.rst``
     - ``make signoff`` from a clean clone
     - -0.137 (ss, extracted)
     - -0.381
     - +0.095
     - 0
     - 0 router, 0 DRC
     - 541,039 um2 of cells; insertion 3.476 ns; 115 slew pins
   * - rc7 (far port buffers at their pins)
     - ``rc_1.rst``
     - global route (failed, GRT-0116)
     - --
     - --
     - --
     - 71
     - --
     - 194 port buffers moved
   * - t1 to t6 (ECO on release_4's routed database)
     - ``eco_2.rst``
     - ECO routing (t1 to t5 stopped: DRT-1010, DRT-0218, violations, DRT-1231; t6 stopped after 11 passes with 382 violations, to free the cores)
     - -0.135 before, +0.018 after repair (ECO's own extraction, before routing)
     - --
     - +0.094
     - --
     - --
     - 186 cells new, resized or moved; 677 nets routed again
   * - release_5
     - ``eco_2.rst``
     - ``make signoff`` from a clean clone, stopped in the ECO's routing after antenna repair (first routing clean after 29 passes)
     - -0.135 before the ECO (its own extraction)
     - --
     - +0.094
     - 0
     - --
     - same base layout as release_4
   * - diag, eco3c, anttest, eco3d, eco3e (ECO on release_4's routed database)
     - ``eco_3.rst``
     - eco3d: one ECO round routed and extracted (8 passes to no violation, 3 antenna rounds)
     - -0.087 after one round (own extraction), from -0.135
     - --
     - +0.093
     - 0
     - 0 router violations; 19 pins over slew (from 115), worst 0.82 ns
     - 65 repeaters and 5 driver buffers; 336 cells changed, 420 nets routed again
   * - release_6
     - ``release_6.rst``
     - ``make signoff`` from a clean clone, two ECO rounds, GDS; SIGNOFF PASS
     - +0.031 over all clocks (sign-off; per clock not read)
     - 0
     - +0.095
     - 0
     - 0 router violations, 0 DRC, LVS pass; no pin over slew or capacitance
     - 542,211 um2 of cells
   * - cts_3 (base, wide)
     - ``cts_3.rst``
     - routed (``make route``), release 1.1's RTL; the tree as built, then with its upper nets at double width
     - --
     - --
     - --
     - 0, 0
     - 0 router violations, 0 antennas
     - insertion at ss with the maximum RC rules 3.662 ns, then 3.254 ns
   * - release_7
     - ``release_7.rst``
     - ``make signoff`` on a clean clone of 0527730 (the mended RTL, wide upper clock nets), stopped in global routing after 82 minutes
     - --
     - --
     - --
     - not converged after 346 extra passes
     - --
     - 30,941 cells synthesized
   * - function_7
     - ``release_7.rst`` (README figures)
     - ``make function`` at b1f4d70: lock, design, bench, coverage, mutants pass
     - --
     - --
     - --
     - --
     - --
     - coverage 99.4% lines, 98.5% branches; mutants 30 of 30, 18 of 20
   * - grt_7 (three trials)
     - ``cts_3.rst``
     - tree and global route of b1f4d70 with 19 wide nets, 49 nets at double width only, and no wide nets
     - --
     - --
     - --
     - 143 passes, stopped; 8 after repair; 0
     - --
     - --
   * - grt_8 (trial)
     - ``cts_3.rst``
     - tree and global route of b1f4d70 with the trunk, roots' nets and top-level nets of both trees wide (8 nets)
     - --
     - --
     - --
     - 45 after 30 extra passes (GRT-0116)
     - --
     - --
   * - top_nets_8
     - ``cts_3.rst``
     - ``make signoff`` on a clean clone of 6f92076 (register tree's trunk, root and top nets wide), routed, stopped in the ECO
     - --
     - --
     - --
     - 0
     - 0 router violations
     - insertion at ss with the maximum RC rules 3.944 ns, against 3.917 ns with no wide net (release_8's routed tree)
   * - release_8
     - ``release_8.rst``
     - ``make signoff`` on a clean clone at ea76e16 (the mended RTL, release 1.1's tree), two ECO rounds, GDS; SIGNOFF FAIL (electrical), record open, insertion-delay check failed
     - +0.411 over all clocks (sign-off; per clock not read)
     - 0
     - +0.072
     - 0
     - 0 router violations, 0 DRC, LVS pass; 2 clock pins over slew at ss
     - 550,660 um2 of cells; insertion 3.911 ns at ss with the maximum RC rules
   * - grt_8b (trial)
     - ``cts_3.rst``
     - tree, global and detailed route of release_8's placement with the register root's net and top-level nets wide (4 nets, trunk at the default), before the ECO
     - --
     - --
     - --
     - 0 after 20 extra passes
     - 0 router violations
     - insertion at ss with the maximum RC rules 3.456 ns; worst clock-tree input slew 0.617 ns
   * - release_9
     - ``release_9.rst``
     - ``make signoff`` on a clean clone of be039e8 (counted-LIP RTL, 4 wide nets); stopped in global routing (GRT-0116), nothing judged
     - --
     - --
     - --
     - 1,018 after 4 rounds of 30 passes, wide rule taken off 3 nets
     - --
     - 31,889 cells synthesized
   * - grt_9 (three trials)
     - ``release_9.rst``
     - tree and global route of release_9's netlist: its placement with no wide net, and placements at density 0.57 and 0.54 with the 4 wide nets
     - --
     - --
     - --
     - 682; 268; 0 after 21 extra passes
     - 0.54 only, routed in detail: 0 router violations
     - tree at ss with placement estimates 3.170 (0.60), 3.518 (0.57), 3.304 ns (0.54); 0.54 routed, before the ECO: insertion 3.947 ns at ss with the maximum RC rules, worst clock-tree input slew 0.654 ns
   * - grt_l1 to grt_l3, grt_w5 (trials)
     - ``cts_4.rst``
     - tree and global route of the density-0.54 placement: clock layer range set again, wide trunk, wide level-3 nets, and a port driver for each tree with 36 wide nets
     - --
     - --
     - --
     - 0 after 21; 19; 19; 24 extra passes
     - --
     - insertion at ss on the global router's estimate 4.015, 3.855, 3.843 and 3.639 ns
   * - release_10
     - ``release_10.rst``
     - ``make signoff``: stages to detailed routing from a clean clone of e11ecba, ECO, GDS, sign-off command and own checks at 93ef76c; SIGNOFF FAIL (rtl, electrical), record open; every own check passed
     - +0.328 over all clocks (sign-off; per clock not read)
     - 0
     - +0.120
     - 0 after 24 extra passes
     - 0 router violations, 0 DRC, LVS pass; 44 pins over slew at ss, none on a clock tree
     - 566,411 um2 of cells; insertion 3.497 ns at ss with the maximum RC rules
   * - release_11
     - ``release_11.rst``
     - ``make signoff`` on a clean clone of 92c6a93: stopped in the ECO's second round (EST-0104), nothing judged
     - +0.309 over all clocks (ECO's own extraction)
     - 0
     - +0.138
     - 0
     - 0 router violations; 33 pins over slew and 1 over capacitance at ss after the first ECO round
     - 3,814,413 um of wire; tree insertion 3.401 ns at ss with placement estimates
   * - release_12
     - ``release_12.rst``
     - ``make signoff`` on a clean clone of f9ec012: stopped in global routing (GRT-0116), nothing judged
     - --
     - --
     - --
     - 63 after 30 extra iterations, at ``tx_buffer_bank0``'s read-data pins
     - --
     - 32,739 synthesized cells; tree insertion 3.182 ns at ss with placement estimates
   * - release_13a, grtA and grtB (trials)
     - ``release_13a.rst``
     - ``make signoff`` on a clean clone of ff8845b: stopped in global routing after design repair (GRT-0232), nothing judged; trials of the layer reserve on its tree
     - --
     - --
     - --
     - 0 after 31 extra iterations, then 1 after design repair; grtA 0 in every incremental route
     - --
     - 32,835 synthesized cells; tree insertion 3.380 ns at ss with placement estimates
   * - release_13
     - ``release_13.rst``
     - ``make signoff`` on a clean clone of 8071f39 to its end: SIGNOFF FAIL (rtl on a stale pending row only), electrical and record open; every own check passed
     - +0.035 over all clocks (sign-off)
     - 0
     - +0.119
     - 0 in every global route
     - 0 router violations, antennas, DRC and LVS pass; 1 pin over slew at ss (``rx_buffer1_bank1.macro/din0[19]`` 0.793 ns)
     - 554,190 um2 of cells; 3,684,000 um of wire; insertion 3.422 ns at ss with the maximum RC rules
   * - release_14
     - ``release_14.rst``
     - ``make signoff`` on a clean clone of 22c21c0 (marks, LIP deletion, SRAM-input repeaters): layout to GDS, stopped after the own insertion checks failed; the command ran to SIGNOFF FAIL (clocks: port skew 0.503 ns; electrical on a stale pending row), record open
     - +0.247 over all clocks (sign-off)
     - 0
     - +0.116
     - 0 in every global route
     - 0 router violations, antennas, DRC and LVS pass; 0 pins over slew
     - 561,670 um2 of cells; 3,763,800 um of wire; insertion 3.595 ns at ss with the maximum RC rules (five register-tree levels, clkbuf_16 root)
   * - release_15
     - ``release_15.rst``
     - ``make signoff`` in a clone of 8617526 from release_14's placed database: clock tree to GDS; then at bf4255f, layout up to date, the command and every own check: SIGNOFF PASS (30 checks), 11 own checks passed
     - +0.286 over all clocks (sign-off)
     - 0
     - +0.134
     - 0 in every global route
     - 0 router violations, antennas, DRC and LVS pass; 0 pins over slew
     - 559,840 um2 of cells; 3,767,400 um of wire; insertion 3.318 ns at ss with the maximum RC rules (four register-tree levels, clkinv_16 root)

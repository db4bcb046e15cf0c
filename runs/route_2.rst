route_2: first routed layout and the whole sign-off run
=======================================================

This run took place_4 (commit a17389c, RTL of 04821c8, flow files as in
commit c135ef1) through the clock
trees of ``flow/scripts/clock_tree.tcl`` (cts_1, trial c1), global and
detailed routing, fill and GDS, with ``make finish`` stages on 8 threads
(``FLOW_VARIANT=v2``, then copied to the default folder). The GDS merge first
stopped because the flow had no layout for the SRAM::

  [ERROR] LEF Cell 'sky130_sram_1kbyte_1rw1r_32x256_8' has no matching GDS/OAS cell. Cell will be empty.

``flow/config.mk`` now names the kit's SRAM GDS in ``ADDITIONAL_GDS``, and the
merge was run again on the same routed database. ``signoff run
signoff/fcal_port.toml --record -j 10`` then judged the GDS and database, and
the project's own checks ran with ``make insertion-delay``, ``make
scan-shift``, ``make four-state``, ``make check-withdrawn-final`` and ``make
check-floorplan``.

Flow
----

================================  ==============================================
Stage                             Result
================================  ==============================================
Clock trees (4 min)               2,935 clkbuf_16 and 535 clock gate copies;
                                  after the repair, 422 hold buffers and 27
                                  setup misses on gate enables (-0.61 ns,
                                  placement parasitics)
Global route (16 min)             no overflow on any layer; no setup miss with
                                  global-route parasitics, hold within its
                                  0.05 ns margin except 93 endpoints (RSZ-0064)
Antennas                          5,379 diodes and 413 jumpers at global
                                  route (two repairs, the second with a 30%
                                  margin), 235 after detailed route, then
                                  no violation
Detailed route (75 min)           0 violations after 11 iterations (36,266 at
                                  the first), 3,569 mm of wire, 403,030 vias
Final                             0.145 W at ss from the flow's own report
================================  ==============================================

Global route usage::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            557112        153481           27.55%             0 /  0 /  0
  met2            583360        139660           23.94%             0 /  0 /  0
  met3            615601        158711           25.78%             0 /  0 /  0
  met4            397007         50798           12.80%             0 /  0 /  0

Sign-off run
------------

The run took 43 minutes at 10 cores, 2,548 s of it in DRC, and ended::

  SIGNOFF FAIL fcal_port (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was written while the run was going, so the run did not
read it. A later ``--only slack,clocks,electrical`` run judges the same
misses against it.

========================================  =====================================================
Check                                     Result
========================================  =====================================================
lock, design, size, structure             pass (31,063 synthesized cells, 9,276 registers)
bench, gatesim, coverage, mutants         pass (coverage 99.5% lines, 98.6% branches;
                                          mutants 86.7% and 90.0%)
equiv, rtl, crossings                     pass (1,267 crossings; rtl: 27 of 28,649 compare
                                          points on random cycles)
placement, macros, grid, routing,         pass (0 router violations, 3,569 mm of wire)
antenna
power, ir                                 pass (122.8 mW at ss on the workload, of it
                                          90.7 mW in the macros; 7.8 mV, 0.49% drop)
drc, lvs                                  pass (0 violations; SRAMs are black boxes)
corners, parasitics, sdc, constrained,    pass
exceptions, goals
slack                                     FAIL, 38 of 45: setup met everywhere (worst
                                          +0.087 ns, func at ss), hold -0.068 ns, removal
                                          -0.040 ns
clocks                                    FAIL, 20 of 22: core_clk port skew 1.16 ns at ss
electrical                                FAIL, 9 of 19: slew and capacitance
record                                    written (``runs/signoff.csv``), not compared
========================================  =====================================================

Worst paths of every mode, corner and check are in ``runs/route_2/report.txt``
(written by ``scripts/timing_excerpt.py`` from the run's reports)::

  func  ss_100C_1v60  setup +0.087 ns  group core_clk: decoder.rx_word_valid$_DFF_PN0_ -> word_select.ser_data[2]$_DFFE_PP_
  func  ss_100C_1v60  hold  -0.050 ns  group core_clk: exchanges.cache.slot[47].data[38]$_DFF_P_ -> exchanges.cache.slot[45].data[8]$_DFF_P_
  func  ff_n40C_1v95  hold  -0.060 ns  group core_clk: exchanges.cache.slot[47].data[38]$_DFF_P_ -> exchanges.cache.slot[45].data[8]$_DFF_P_
  shift ss_100C_1v60  setup +16.884 ns  group core_clk: rxp_req_valid (input port clocked by core_clk) -> receive_read.next_address[7]$_DFF_P_

The misses at ss and the slew at tt, with the tool's lines (the shift mode
and the other corners show the same endpoints)::

  fail slew/func/ss_100C_1v60: 1693 pins over; worst ANTENNA_2567/DIODE 1.397 ns (at most 0.75), ANTENNA_2569/DIODE 1.397 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 11 pins over; worst rx_buffer1_bank0.macro/dout1[14] 35.73 fF (at most 27.56), rx_buffer1_bank0.macro/dout1[31] 30.72 fF (at most 27.56)
  fail slew/func/tt_025C_1v80: 69 pins over; worst scan_out[4] 0.8669 ns (at most 0.75), ANTENNA_4519/DIODE 0.8123 ns (at most 0.75)
  fail removal/func/ss_100C_1v60: -0.04025 ns (at least 0), core_reset.release_stage$_DFF_PN0_/Q to exchanges.cache.slot[13].valid$_DFF_PN0_/RESET_B; 3 of 942 endpoints miss, by 0.06848 ns in all
  fail hold/func/ss_100C_1v60: -0.050057 ns (at least 0), exchanges.cache.slot[47].data[38]$_DFF_P_/Q to exchanges.cache.slot[45].data[8]$_DFF_P_/SCD; 1 of 20727 endpoints miss, by 0.05006 ns in all
  fail port_skew/func/ss_100C_1v60/core_clk: 1.16 ns (at most 0.5), transmit_buffer.txbuf_write_data[3]$_DFF_P_/CLK at 3.914, mean 5.074; 31 of 635 port registers over

Causes
------

Slew
   The antenna repair added 5,614 diodes after the last ``repair_design``,
   and each adds gate area to its net. The nets over the limit are input
   ports that fan out to about thirty loads (``txp_cmd_type[4]``,
   ``txp_cmd_valid``, ``txp_cmd_words[8]``) and repair buffers of 13 to 25
   loads, now also carrying diodes. The next run repairs the design again
   after the antenna repair, with incremental routing, and lowers the
   antenna margin's diode count.

Capacitance
   Eleven dout1 pins of the south receive banks drive more than their
   27.56 fF, because their read data nets run into the logic in the middle
   of the band. A buffer at each of these pins is an ECO on this database.

Removal and hold
   Three reset removal endpoints of the cache miss by up to 40 ps at ss, and
   one scan path by 50 to 68 ps at all three corners. Both are left by the
   flow's repair within its margin and are ECO work.

Port skew
   The core_clk registers on port paths spread 1.16 ns about their mean at
   ss. The tree is balanced by depth, not by delay, and its upper levels
   differ by up to 0.9 ns a stage between branches.

Insertion delay
   ``make insertion-delay`` reads 5.597 ns at ss with derates, from
   ``6_final.spef``, against 3.5 ns (placement estimate 5.93 ns). The worst
   sinks are the transmit prefetch registers. The tree has nine stages from
   the port for 8,563 sinks (cts_1), and the plan's 3.10 ns budget, which
   followed one path with few loads a stage, does not hold for it.

Own checks
----------

========================================  =========================================
Check                                     Result
========================================  =========================================
``make insertion-delay``                  FAIL, 5.597 ns against 3.5 ns; the 1.0 ns
                                          case failed first, as it must
``make scan-shift``                       PASS, 8 chains (6 of 1,424 or 1,423
                                          flops, 648, 85) on ``6_final.v``; the
                                          swapped-flop case failed first
``make four-state``                       PASS, no control output X or Z after
                                          reset; the case without core reset failed
                                          first
``make check-withdrawn-final``            PASS on ``1_2_yosys.v`` and ``6_final.v``
``make check-floorplan``                  PASS, starting utilization 45.1%
========================================  =========================================

Insertion-delay report (``build/flow/insertion_delay.txt``)::

  core_clk: 8583 sinks, latest 5.597 ns at transmit_framer.prefetch_buffer[0].beat[62]$_DFF_P_/CLK, earliest 2.768 ns at tx_buffer_bank1.macro/clk0, limit 3.500 ns
  pcs_clk: 648 sinks, latest 2.676 ns, earliest 2.087 ns, no limit
  reg_clk: 85 sinks, latest 1.010 ns, earliest 0.952 ns, no limit

``runs/route_2/layout.png`` is the flow's routing picture and
``runs/route_2/clocks.png`` its clock-net picture. SRAM timing rests on the
typical view with a 10% derate, and SRAM power on the specification's 6 mW a
macro, so those figures are estimates.

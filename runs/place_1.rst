place_1: first placement of the full RTL
=========================================

This run took the RTL at commit af15a44 (32 exchange cache entries) through
synthesis, floorplan, scan replacement and stitching, and placement with the
flow in ``flow/`` at 4 threads. It fixed the core size and showed that the
placed design meets setup at the slow corner in all three domains.

The core was first sized from the estimates of the plan (2.805 x 1.870 mm).
Synthesis gave 28,525 cells and 0.282 mm2 of cell area, and after scan
replacement and taps the floorplan stood at 43.9%. The core was then derived
again from these areas, at 2.769 x 1.846 mm, which gave 45.0% at the
floorplan. The RTL has since moved to 48 cache entries, so ``flow/config.mk``
derives the core from place_2.

Placement took 35 minutes, 29 of them in timing-driven global placement,
most of that in its two rounds of ``repair_design``. The picture
(``runs/place_1/layout.png``, drawn by ``make place-image``) shows the logic
packed against the west edge, where the payload and register ports sit. The
two east columns (transmit buffer, exchange table and login context) and the
SerDes ports are reached by long wires, but no setup path suffers from it yet.

Results
-------

================================  ===========================
Figure                            place_1
================================  ===========================
Synthesized cells                 28,525
Scan flops, chains                8,117 on 8 chains
Starting utilization              45.0%
Instances after placement         77,062 (41,880 taps)
Utilization after placement       46%
core_clk worst setup slack        +0.800 ns
pcs_clk worst setup slack         +6.882 ns
reg_clk worst setup slack         +3.896 ns
Setup TNS                         0.000 ns
Worst hold slack (ideal clocks)   +0.102 ns
``make check-floorplan``          PASS
``signoff run --early``           PARTIAL, 5 groups passed
================================  ===========================

Slack is read at the slow corner (ss, 1.60 V, 100 C) with placement
parasitics and ideal clocks. The worst core_clk path runs from the
``txp_data_valid`` input (40% budget) to ``transmit_buffer.txp_data_ready``.
The next ones end in ``receive_read`` (``outstanding``, ``next_address``,
``beats_left``) with 0.86 to 1.4 ns to spare.

What was not checked
--------------------

The clock tree, routing and extraction were not run, so these slacks carry no
clock skew, no insertion delay and no routed parasitics. Placement estimates
every signal wire with met1's resistance. SRAM timing rests on the typical
view with a 10% derate and is an estimate. Hold is judged only with ideal
clocks.

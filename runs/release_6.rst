release_6: make signoff with the two-round ECO
==============================================

``make signoff`` ran on a clean clone of 9e464ef. The flow up to detailed
routing took 105 minutes and reproduced release_4: the synthesized netlist is
the same file, and variant base's ``5_route.odb`` has the same SHA-1
(ece21f97...). Before the ECO stage began, the clone was brought to 3152875,
whose changes from 9e464ef are the ECO scripts, the Makefile's ECO recipe and
documents (a first ECO run at d5126f2 was stopped in its first round when the
fixes of the stage's review went in), and then to 0cb3942 (``signoff/pending`` emptied) before the
sign-off command ran. The ECO and the final steps took 2,825 s, at 8 threads.

The ECO
-------

Round one (variant eco_1) read release_4's layout, as in ``runs/eco_3.rst``::

  eco: routed, 115 pins over slew, 0 over capacitance, setup -0.135 ns, hold 0.094 ns
  eco: 65 repeaters on 29 nets
  eco: 5 drivers buffered
  eco: 1 hold buffers on paths that miss setup: hold21910
  eco: repaired, 8 pins over slew, 0 over capacitance, setup 0.029 ns, hold 0.094 ns
  eco: 335 cells new, resized, moved or connected again, 184 nets to route
  eco: 24 antenna diodes removed
  eco: 252 nets to route
  eco: final, 5 pins over slew, 0 over capacitance, setup 0.031 ns, hold 0.094 ns

Its first routing attempt stopped on the known DRT-1231 pin and the second
routed clean in 8 passes (2,022, 578, 475, 131, 99, 44, 2, 0), with one round
of antenna repair (13 diodes) routed clean in 6 more. Round two (variant eco)
read round one's layout::

  eco: routed, 5 pins over slew, 0 over capacitance, setup 0.031 ns, hold 0.094 ns
  eco: _25883_/A, 813 um routed, slew 0.760 ns, 1 repeaters
  eco: ser_data[9], 1778 um routed, slew 0.768 ns, 2 repeaters
  eco: repaired, 0 pins over slew, 0 over capacitance, setup 0.031 ns, hold 0.094 ns
  eco: 6 cells new, resized, moved or connected again, 11 nets to route
  eco: final, 0 pins over slew, 0 over capacitance, setup 0.032 ns, hold 0.094 ns

It routed clean in 6 passes with no antenna violation, and without DRT-1231.

Sign-off command
----------------

::

  PASS  electrical   19 of 19 items passed, 322 s
  PASS  slack        45 of 45 items passed, 325 s
  PASS  clocks       22 of 22 items passed, 543 s
  PASS  drc          3 of 3 items passed, 2070 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fcal_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no lock folder
beside it. The record check compared release_4's figures in
``runs/signoff.csv``. On the same layout ``signoff run --release`` then gave
SIGNOFF PASS with the same 29 checks, and ``signoff run --record`` gave
SIGNOFF PASS and wrote this run's figures into ``runs/signoff.csv``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fcal_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

=========================================  ==================  ==================
Figure                                     release_4           release_6
=========================================  ==================  ==================
Pins over slew at ss / tt / ff             115 / 11 / 3        0 / 0 / 0
Worst slew at ss                           1.856 ns            0.674 ns
                                           (``ser_data[13]``)  (SRAM ``addr1[3]``)
Pins over capacitance                      0                   0
Setup at ss                                -0.137 ns           +0.031 ns
Hold at ff                                 +0.095 ns           +0.095 ns
Removal at ff                              +0.175 ns           +0.175 ns
core_clk port skew at ss / tt / ff         0.361 / 0.205 /     0.360 / 0.204 /
                                           0.133 ns            0.133 ns
Clock-pin slew at tt                       145.4 ps            145.5 ps
IR drop, VDD / VSS                         0.486% / 0.458%     0.486% / 0.458%
Power (workload, ss)                       121.1 mW            121.2 mW
Cell area                                  541,039 um2         542,211 um2
Wire length                                3.570 m             3.568 m
Router violations, DRC, LVS                0, clean, pass      0, clean, pass
=========================================  ==================  ==================

The worst setup path is now the input ``rxp_data_ready`` to
``receive_read.rxp_data[56]``, at +0.031 ns. The worst slew is an SRAM read
address pin, whose Liberty limit the configuration replaces with the SDC's
0.75 ns.

Own checks
----------

Every step of the run passed: the layout, the sign-off command, the floorplan
and withdrawn-shape checks, the tree (before routing), the insertion delay
(3.462 ns at ss, 2.123 ns at tt and 1.565 ns at ff), the scan shift (9,276
flops on 8 chains, 2,848 shifts, after the swapped chain had failed as it
must), the four-state simulation and the views::

  signoff: layout passed in 2825 s
  signoff: views passed in 512 s
  signoff: total 7135 s
  signoff: 10 passed, 0 failed

The total counts from the start of the ECO. The flow up to routing had run
before, with ``make route`` in the same clone, in 105 minutes.
``runs/release_6/insertion_delay.txt`` is the insertion-delay report.

``layout.png`` and ``clocks.png`` are the flow's routing and clock-net
pictures of this layout.

Not checked
-----------

SRAM timing rests on the typical view with a 10% derate, so the setup and
hold figures that cross an SRAM are estimates. The equivalence check notes
that 27 of its 28,649 compare points (bits of the loop initialization
buffer) rest on 20,000 random cycles rather than a proof, and LVS treats the
SRAMs as black boxes. The ECO's guards against
router and antenna violations left (``doc/design_review.rst``, F1 and F2) did
not fire in this run and were not seen to fail.

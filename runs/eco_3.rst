eco_3: repeaters on the routed layout, and a second ECO round
=============================================================

The ECO of ``runs/eco_2.rst`` repaired release_4's routed layout with design
repair alone and a 10% margin. Its routing needed 29 passes and did not end
within a session, and by its own estimate it left 42 pins over the 0.75 ns
slew limit, 20 of them output ports. This record finds why design repair
leaves those pins, why the routing took so long, and gives the stage that
``make finish`` now runs. The trials ran on release_4's routed database (a
clean build of a77deae, whose layout a clean build of 9e464ef reproduced bit
for bit in run release_6), the ECO at 1 to 4 threads and its routing at 6.

Why design repair leaves the port nets
--------------------------------------

Every ``ser_`` output that sign-off finds over the limit has its port buffer
about 1.7 mm west of its pin, in the logic band, and the router took most of
that distance on met1::

  NET ser_data[13] met1 1654 um, met2 119 um, met3 26 um, 5 vias
  NET ser_data[1]  met3 1672 um, met2 41 um,  met4 47 um, 7 vias

``ser_data[1]``, on met3, is not over the limit. For ``ser_data[13]`` the
estimate and the extraction disagree by more than a factor of two:

=====================  ==========  ==========
``output578/X`` (buf_12)  estimate    extraction
=====================  ==========  ==========
load on the pin        0.292 pF    0.389 pF
slew at the port       0.689 ns    1.630 ns (fall), 1.857 ns (rise)
=====================  ==========  ==========

The SPEF gives the net 2,986 ohm, about 1.8 ohm a micron of met1. Design
repair finds the violation from the extraction, but places its buffers by
its own estimate, which says that the net needs none. The same holds for
other long nets with one load, such as ``net14618`` (1,249 um routed for
480 um between driver and load, with 12 antenna diodes on it).

The stage now puts repeaters on such nets itself: a buf_8 every 600 um
along an L-shaped path from driver to load, on every net with one load
whose route is longer than 600 um and whose extracted slew is within 5% of
the limit. At the slow extraction 600 um of met1 is about 1.1 kohm and
0.14 pF, which a buf_8 drives with about 0.36 ns of its own slew (the ss
Liberty table gives 0.144 ns at 0.05 pF and 0.575 ns at 0.232 pF) and about
0.16 ns more along the wire. A gate at its largest size whose short net is
still over the limit after design repair (``_41773_``, an a22oi_4, at
0.81 ns) gets a buf_8 beside it.

Why the routing took so long
----------------------------

Counting the nets without wires after each step of run diag (the stage of
eco_2 with repair at no margin) showed two faults of the stage itself::

  DIAG start: 95 nets without wire
  DIAG hold: 96 nets without wire
  DIAG reconnected _24246_ _04318_ _04322_ _04326_ _04351_ ... -> _04318_ _04322_ _04351_ _04326_ ...
  DIAG reconnected input281 {txp_cmd_words[4]} net280 ... -> net22203 net280 ...
  DIAG unchanged cells with changed connections: 2
  DIAG destroyed: 182 nets without wire
  DIAG end_incremental: 227 nets without wire

* Timing repair swapped the inputs of ``_24246_``, and design repair put a
  buffer in front of ``input281``. Both cells kept their master and place,
  so the stage did not count them as changed, and their old wires stayed on
  pins that now belong to other nets. A cell's nets are now part of the
  state that the stage compares.
* Incremental global routing removes the wires of every net that it routes
  again, not only of those the stage names. In eco_2's database 2,172 nets
  had no wire, 135 of them clock nets, where the stage had named 677. With
  fewer changes it moves fewer (45 more nets in run diag).

With both, run eco3c (65 repeaters, 5 driver buffers, 336 cells changed, 420
nets without wire) ended the router's first pass with 3,430 violations,
where eco_2 had 29,716, and reached none after 8 passes in 12 minutes.

Antenna repair after removed diodes
-----------------------------------

The stage removes the antenna diodes of the nets that it routes again,
since the new routes get their own. Antenna repair then crashed::

  [INFO GRT-0012] Found 59 antenna violations.
  Signal 11 received
   2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
   3# grt::RepairAntennas::setDiodeLoc(...)

The routed database named its 4,583 diodes ANTENNA_1 to ANTENNA_4583, and
after the removal 4,302 remained, numbered up to 4,376. Run anttest removed
three diodes from release_4's routed database and called ``repair_antennas
-ratio_margin 60``: with the gaps it crashed in the same place, and with the
three highest-numbered diodes renamed into the gaps it inserted its diodes.
The stage now renames the highest-numbered diodes into the removed names.
Run anttest with the renaming was stopped in the detailed placement of its
diodes, so only the insertion was seen.

One round on release_4's layout (run eco3d)
-------------------------------------------

Run eco3d is the stage of this record without the hold-buffer step below,
one round, on release_4's routed database. Its routing took 35 minutes at 6
threads: 8 passes to no violation (3,430, 944, 776, 217, 116, 7, 7, 0), then
three rounds of antenna repair on 59, 4 and 1 nets, each routed clean. Its
own extraction of the result, with the kit's rules::

  eco: routed, 115 pins over slew, 0 over capacitance, setup -0.135 ns, hold 0.094 ns
  eco: final, 19 pins over slew, 0 over capacitance, setup -0.087 ns, hold 0.093 ns

===========================  ================  ==================
Figure (ss, own extraction)  release_4         eco3d, one round
===========================  ================  ==================
Pins over the slew limit     115               19 on 6 nets
Worst slew                   1.857 ns          0.82 ns
                             (``ser_data[13]``)  (``ser_data[9]``)
Pins over capacitance        0                 0
Setup                        -0.135 ns         -0.087 ns
Hold                         +0.094 ns         +0.093 ns
===========================  ================  ==================

What is left is new. Of the 6 nets, none was over the limit before the
ECO, and all but one are within 0.05 ns of it: ``ser_data[9]`` (0.82 ns,
1.78 mm, 385 um of it on met1), a register output in the elasticity buffer
(0.79 ns), and four short nets whose routes the round changed. The setup
miss is the path of release_4, from ``rxp_req_offset[5]`` through
``hold21910``, a dlygate4sd3_1 that takes 1.213 ns at ss::

  5.020    8.295 v input external delay
  1.213    9.565 v hold21910/X (sky130_fd_sc_hd__dlygate4sd3_1)
  0.555   10.120 v input214/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
  ...
           -0.087   slack (VIOLATED)

At the fast corner the same input has 0.525 ns of hold slack with the cell
in place, which takes 0.365 ns there, so the fast corner does not need it.
The stage now removes each hold buffer whose output has negative setup
slack before timing repair, and hold repair puts back what the fast corner
needs with its 0.05 ns margin. Run eco3e (the repair session only) removed
``hold21910``, found no setup violation after it, and no hold violation.

The nets that the stage changes carry no wire in its repair session
(``EST-0027 no estimated parasitics. Using wire load models``), so its
figures after repair are optimistic: eco3d read +0.029 ns of setup there
and -0.087 ns routed. The stage therefore runs twice. The second round
reads the first round's routed and extracted layout, so it repairs what the
first round's new routes moved with the real wires.

Not checked
-----------

No trial ran the second round, so whether it converges is shown only by
the release run. Sign-off did not judge eco3d's layout. The figures above
are the stage's own extraction with the kit's rules, which matched
sign-off's on release_4 (115 pins and -0.135 ns against -0.137 ns). The
insertion delay, port skew and IR drop after the ECO were not measured in
these trials. SRAM timing rests on the typical view with a 10% derate, so
the figures that cross an SRAM are estimates.

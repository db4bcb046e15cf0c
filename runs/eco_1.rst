eco_1: slew, capacitance and port skew on the routed layout
============================================================

release_1 left 2,383 pins over the SDC's 0.75 ns slew limit at ss, two
output pins over their capacitance limit, core_clk port registers up to
0.739 ns from their mean (at most 0.5 ns) and three clock pins at 161 ps at
tt (at most 150 ps). This record gives the diagnosis and the three attempts
at the slew and capacitance misses, the ECO that also takes the port skew,
and the change to the clock gate copies. Each trial ran on a copy of a
release_1 database in its own flow variant, at 4 threads.

Diagnosis
---------

Each pin over the slew limit in sign-off's ss report of release_1 was traced
to its net on the routed database (2,539 pins, antenna diode pins included,
on 540 nets):

===================================  =====  ============  ======================
Nets                                 Nets   Pins over     Antenna diodes on them
===================================  =====  ============  ======================
scan enable tree, level 1            12     404           12
one load                             299    1,099         1,040
more than one load                   229    1,005         567
===================================  =====  ============  ======================

The single-load nets are repeaters that placement added on long wires
(``place*``, mostly buf_4 and buf_12) between the east tables and the west
logic, routed over 1 mm and carrying up to 33 diodes each. The scan enable
nets are buf_8 groups of 32 to 44 loads, clustered before global placement
and spread over 400 to 800 um by it. Most misses are small: 1,792 pins lie
between 0.75 and 0.85 ns, 554 up to 1.0 ns, and 70 above 1.2 ns. Design repair
last ran at global route, on its estimate, and the diodes and the detailed
routes came after it.

Attempts
--------

=====  ==========================================  ====================================
No.    Attempt                                     Result
=====  ==========================================  ====================================
1      Design repair again after antenna repair    Stopped with EST-0104 (inconsistent
       at global route (route_3)                   parasitics state); taken out
2      Repair margins of 30% (SLEW_MARGIN,         Global routing overflowed, 70 in
       CAP_MARGIN) at placement, after the tree    the exchange cache; not taken
       and at global route (run m30)
3      ECO on the detailed-routed database,        The detailed router stopped on
       repaired against extracted nets (eco1,      untouched nets (DRT-1010); in the
       eco2)                                       flow at b852092, out at 990bcec
=====  ==========================================  ====================================

Attempt 2 aimed repair at 70% of each limit, which would cover 96% of the
pins over. Placement repair added 1,334 buffers where release_1 added 681,
and the global route then failed::

  [INFO RSZ-0034] Found 1439 slew violations.
  [INFO RSZ-0038] Inserted 1334 buffers in 799 nets.
  met3            615601        161975           26.31%             2 /  0 / 52
  met4            397007         62067           15.63%             1 /  2 / 16
  Total          2149580        526350           24.49%             4 /  3 / 70
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow lies in the exchange cache (x = 966 to 993 um, y = 869 to
959 um), where density 0.65 had overflowed too (runs/cts_2.rst). Run m30's
skip-io placement also came out different from release_1's, because the
scan stitching removed tie cells in an order that changes from run to run
(runs/release_2.rst): release_2, a clean build of b852092 without margins,
overflowed by 135 in the same area (x = 869 to 1,055 um, y = 814 to
1,028 um), where release_1's placement routes with none. The margins' own
share of m30's overflow is therefore not known, and the margins are not in the
flow.

The routed ECO
--------------

``flow/scripts/eco.tcl`` (commit b852092) ran before the fill cells, on
5_2_route.odb. It
extracts the routed nets with the kit's slow-corner rules, repairs slew and
capacitance with a 10% margin, puts a clkbuf_4 ahead of each core_clk port
register that the tree reaches more than 0.4 ns before the mean register
arrival, legalizes only what changed and routes those nets again. The trials
on release_1's routed database met three faults of the tools, each now
handled in the script but the last:

* Repair used a probe cell, whose output lies on met5, as a buffer, and the
  incremental global route stopped (``GRT-0029 Pin wire21142/X does not have
  geometries below the max routing layer``). The stage now reads the
  platform's list of cells to avoid, which the fill stage does not.
* Holding every cell on a clock net, so that repair would not resize
  registers, stopped repair on a clock gate enable net (``RSZ-3006 Failed to
  insert buffer before loads``). The cells are not held (review E2).
* The detailed router stopped on diagonal segments of nets that the stage
  had not marked for routing, 75 lines such as::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2788.98, 1162.46) end=(2852.46, 1163.14), layer met3 on net ser_data[3]

  A trial version of the script that compared every net's wire before and
  after the edits found none changed (``0 other nets with edited wires``), and no wire of release_1's routed
  database has a diagonal segment (41,001 nets read), so the router reports
  segments that the database does not hold. It stopped again with 48 such
  lines, 20% into its first pass. The stage cannot finish the route stage
  this way, and it was taken out of the flow in 990bcec.

An independent review of the stage gave E1 to E7 (doc/design_review.rst).

What the ECO found and did
--------------------------

The stage's own report on release_1's routed database, with its extraction
at the slow corner, and its repair::

  eco: routed, 1982 pins over slew, 2 over capacitance, 627 core_clk port registers, furthest 0.734 ns from the mean
  [INFO RSZ-0034] Found 804 slew violations.
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0039] Resized 602 instances.
  [INFO RSZ-0038] Inserted 117 buffers in 484 nets.
  eco: 9 port registers of core_clk_leaf_166_clock behind eco_port_clock_2
  eco: 726 cells new, resized or moved, 0 other nets with edited wires, 2068 nets to route

Sign-off's own extraction of the same layout gave 2,383 pins over at ss and
0.739 ns, so the stage's figures are close to the ones that it had to mend. No routed result exists, so
the ECO's effect on the final layout was not measured. A fourth trial ran the same repair inside the detailed-route step (run
pdr, on release_3's global route, 4 threads, with the script kept as
``runs/eco_1/eco_detail_route.tcl``), after the router's own passes,
where the router keeps its wires in memory and needs not read them back from
the database. It found 1,860 pins over slew and the port registers within
0.252 ns of their mean, made 721 cells new, resized or moved, and its router
got past the point where DRT-1010 had stopped the other trials, with no such
line: its first pass left 33,121 violations, as a full pass does. It was
still converging when this record was written, so its result is not known
and it is not counted among the attempts.

Clock gate copies
-----------------

A gate copy drives at most 0.038 pF, down from 0.042 pF (run g1, on
release_1's placement). The tree reads 3.161 ns with placement parasitics,
where release_1's read 3.322 ns, with 1,639 gate copies for 1,470. Global
routing had no overflow, found no setup miss after its repair, and added
6,548 antenna diodes (release_1: 6,264).

Not checked
-----------

SRAM timing rests on the typical view with a 10% derate, so the figures that
cross an SRAM are estimates.

release_1: make signoff from a clean clone
==========================================

``make signoff`` ran once on a fresh clone of the repository, with its own
empty ``build/``. The clone was taken at commit 9a7267c and fast-forwarded to
bb04756 before its final-report stage, because bb04756 renames the nets that
share an instance's name before the final netlist is written (``runs/route_3.rst``).
That commit changes no input of any earlier stage, so the layout is the one
that ``make`` builds from bb04756. ``signoff/pending`` was rewritten (commit
9876f2f) while the sign-off command ran, and the command had read the route_2
rows. The layout step took 5,630 s, on 8 threads from the clock tree on and 4
before it.

Verdicts
--------

``signoff run signoff/fcal_port.toml`` (the ``command`` step)::

  SIGNOFF FAIL fcal_port (not signed off): 25 passed; failed: slack, clocks, record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone, because the locked
limits are compared only where the project's lock folder is present. ``slack``
failed only on the route_2 rows for hold and removal, under which nothing
fails any more. ``clocks`` failed on port skew and on a clock-pin slew miss at
tt that route_2's rows did not cover. ``record`` failed because
``runs/signoff.csv`` held route_2's figures.

The project's own checks of ``scripts/signoff.sh``:

==================  =========  ==============================================
Step                Result     Figure
==================  =========  ==============================================
floorplan           FAIL       the chain tracer stopped chain 5 after 406
                               flops at a ``bufbuf_16``; with the tracer fixed
                               (commit c18c9e3) the same database passes:
                               9,276 of 9,276 flops on the chains, starting
                               utilization 45.1%, 256 read data registers
                               within 26.1 um of their pins
withdrawn           pass       no 512x32 shape in the final netlist
tree                pass       3.313 ns before routing (placement parasitics)
insertion           FAIL       4.051 ns at ss against 3.5 ns
corners             pass       2.652 ns at tt, 2.036 ns at ff
scan                pass       8 chains, 2,848 shifts, every flop and every
                               scan_out compared
four_state          pass       no control output X or Z after reset
views               pass       GDS, netlists, LEF, Liberty and SDC at three
                               corners, SPEF, pin table of 518 ports (421
                               west, 20 south, 77 east); the LEF and Liberty
                               without ``ser_valid`` failed, as they must
==================  =========  ==============================================

``scripts/signoff.sh`` ended ``signoff: 7 passed, 3 failed`` (command,
floorplan, insertion) after 8,405 s.

Figures of the sign-off command
-------------------------------

========================================  =====================================================
Check                                     Result
========================================  =====================================================
design, size, structure                   pass (31,063 synthesized cells, 532,650 um2 of cells)
bench, gatesim, coverage, mutants, rtl    pass (527 / 527 words a frame, 4-cycle read;
                                          99.5% lines, 98.6% branches; mutants 96.7%
                                          and 95.0%)
equiv, crossings                          pass
placement, macros, grid, routing,         pass (0 router violations, 3,642 mm of wire)
antenna
power, ir                                 pass (120.8 mW at ss on the workload; 7.75 mV on
                                          VDD, 0.48%)
drc, lvs                                  pass (SRAMs are black boxes)
corners, parasitics, sdc, constrained,    pass
exceptions, goals
slack                                     setup +0.409 ns, hold +0.080 ns, removal
                                          +0.445 ns; failed on stale pending rows only
clocks                                    port skew 0.739 ns at ss (9 of 636 registers
                                          over), pass at tt and ff; 3 clock pins at
                                          161.1 ps at tt
electrical                                open: 2,383 pins over slew at ss, 31 at tt, 6 at
                                          ff; 2 pins over capacitance at ss
========================================  =====================================================

``signoff run --release``
-------------------------

Run on the same layout with ``signoff/pending`` of commit c18c9e3, which lists
release_1's misses, and ``runs/signoff.csv`` as route_2 left it::

  SIGNOFF FAIL fcal_port (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars an open item fails, so clocks and electrical fail on
the listed misses. ``record`` failed on route_2's figures. A separate
``signoff run --record`` on the same layout then wrote release_1's figures to
``runs/signoff.csv`` and ended::

  SIGNOFF OPEN fcal_port (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

With the pending rows of c18c9e3, slack passes (setup +0.409 ns, hold
+0.080 ns), and every other miss is listed.

Comparison with route_3
-----------------------

route_3 was built in the working tree from a first placement at density 0.50
(``runs/route_3.rst``), and release_1 from nothing. The two layouts differ in
detail, and their misses are of the same kinds:

========================================  ==============  ==============
Figure                                    route_3         release_1
========================================  ==============  ==============
core_clk insertion delay (ss)             3.923 ns        4.051 ns
Port skew, core_clk (ss)                  0.775 ns        0.739 ns
Setup (ss)                                -0.441 ns       +0.409 ns
Hold                                      pass            +0.080 ns
Pins over slew (ss)                       2,027           2,383
Pins over capacitance (ss)                8               2
Clock pins over 150 ps (tt)               0               3
IR drop                                   0.48%           0.48%
========================================  ==============  ==============

``runs/release_1/layout.png`` is the flow's routing picture,
``runs/release_1/clocks.png`` its clock-net picture, and
``runs/release_1/insertion_delay.txt`` the insertion-delay report.

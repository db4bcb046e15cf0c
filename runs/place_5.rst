place_5: placement time, and the scan enable and reset trees
=============================================================

CI placed the design through timing-driven global placement in about 30 of its
47 minutes. On this run's first placement (the flow of commit 9d314df, 4
threads) the stage took 17 min 52 s, and its log stops for minutes at a time
inside the placer's design repair::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          0 |     +0.0% |       0 |       0 |             0 |     33211

Cause
-----

The same repair was run alone on ``3_2_place_iop.odb`` (one thread, the
flow's two corners and SDC, ``remove_buffers``, ``buffer_ports``, placement
parasitics, ``repair_design -verbose``). It took 1,320 s, and the last 6,000
drivers, which are the register outputs, took most of it. Stack samples were
in ``estimateWireParasiticSteiner`` and ``ReduceToPi`` 36 to 58 calls deep. A
breakpoint on the parasitic estimate, held for 40 s, named the nets being
estimated: ``core_clk`` (2,547 pins) and the output of the ``scan_en`` port
buffer (9,416 pins) 26 times each, and other nets once to four times. Each
time a register is resized, the nets on its inputs are estimated again, and
until the scan enable is buffered every register shares one 9,416-pin net.
The repair reaches the scan enable last, because its driver is the lowest
level of the graph.

Fix
---

``flow/scripts/fanout_tree.tcl`` (``PRE_GLOBAL_PLACE_TCL``) builds
``scan_en`` and ``core_reset.reset_n`` as buffer trees of ``buf_8`` from the
first placement, at most 32 loads to a net, before the placer removes
buffers. The tree nets are held (do-not-touch) until global placement is done,
so that the placer keeps them, and ``flow/scripts/place_capture.tcl`` releases
them for later repair. The core reset tree is also the timed distribution of
the reset to its 867 loads: one level of 28 buffers from the synchronizer.

======================================================================  ===========  ==========
Run                                                                     Before       After
======================================================================  ===========  ==========
Repair alone on ``3_2_place_iop.odb``                                   1,320 s      263 s
Global placement in the flow, density 0.50                              17 min 52 s  4 min 53 s
Global placement in the flow, density 0.65                              15 min 42 s  4 min 33 s
Worst setup slack after detailed placement, density 0.50, ideal clocks  +0.96 ns     +0.81 ns
======================================================================  ===========  ==========

The scan enable took 305 buffers in two levels, and the reset 28 in one. CI
still places the whole design with the flow's own settings.

``.ci/run`` on a clean clone of commit 86851d4, with an empty ``HOME``, ended
``ci: 5 passed, 0 failed`` in 777 s, against 2,792 s on commit 1029d19:

====================  =========
CI step               Time (s)
====================  =========
function              120
withdrawn             40
flow (to 3_3)         499
early                 89
floorplan             29
====================  =========

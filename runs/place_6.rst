place_6: placement that repeats, and global routing at density 0.60 and 0.55
============================================================================

release_2 and a clean build of 990bcec placed the design differently from
release_1 although every placement input was the same, and their placement
overflowed global routing by 135 in the exchange cache (runs/release_2.rst).
The first difference lay in the skip-io placement, where ``scan_stitch.tcl``
removed the eight tie cells of the scan outputs in the order of their net
handles, which follow memory addresses. The tie cells are now removed in
name order::

  scan_stitch: removing _42719_, which drove only scan outputs
  scan_stitch: removing _42720_, which drove only scan outputs
  ...
  scan_stitch: removing _42726_, which drove only scan outputs

With the order fixed, the placement was judged at global route at the
committed density of 0.60 (run c60) and at 0.55 (run c55), with the clock
trees of 990bcec (gate copies at 0.038 pF), placement on 4 threads and the
tree and global route on 8, as ``make`` runs them.

==================================  ================  ================
Figure                              c60 (0.60)        c55 (0.55)
==================================  ================  ================
Global placement HPWL (last iter.)  2,497,742,241     2,533,515,922
core_clk insertion, built tree      3.208 ns          3.334 ns
Global route overflow               0, after 19 of    0, after 21 of
                                    30 extra passes   30 extra passes
==================================  ================  ================

Both route. Density 0.60 stays, for the shorter tree. Both needed about 20
of the router's 30 extra passes, so the exchange cache remains the limit of
this floorplan, and a change that moves the placement must be judged at
global route again. The insertion delays are placement estimates at the slow
corner with the 5% derate.

release_2: make signoff on a clean clone of b852092, stopped at global route
============================================================================

``make signoff`` ran on a clean clone of commit b852092, which named the scan
enable and reset tree nets at their source (dropping ``final_names.tcl``), cut
the clock gate copies' load to 0.038 pF and added the routed ECO. It stopped
after 1,589 s, in global routing::

  met3            615601        165192           26.83%             1 /  1 / 71
  met4            397007         62661           15.78%             1 /  1 / 57
  Total          2149622        527185           24.52%             3 /  3 / 135
  [ERROR GRT-0116] Global routing finished with congestion.
  signoff: the layout did not build, so nothing can be judged

The overflow fell from 410 to 31 over the first 20 extra iterations and
stayed near 40. All 22 overflowing gcells lie in the exchange cache (x = 869
to 1,055 um, y = 814 to 1,028 um).

The placement differed from release_1's from the first, skip-io placement
on, although every placement input but the tree net names was the same (its
last global placement iteration 389 with HPWL 2,496,701,481, against 387 and
2,498,650,303). The names were not the cause. A clean build of 990bcec, which
names the nets at the final stage again, gave the same skip-io placement and
the same global placement as release_2. ``scan_stitch.tcl`` removes the tie
cells left on the scan outputs in the order of their net handles, and a
handle sorts by memory address, which differs from run to run. The two logs
show the tie cells removed in different orders::

  release_1:  _42720_ _42722_ _42724_ _42726_ _42719_ _42721_ _42723_ _42725_
  release_2:  _42719_ _42721_ _42723_ _42725_ _42720_ _42722_ _42724_ _42726_

The clock gate change could not be the cause either: on release_1's placement
the same tree routed with no overflow (run g1, ``runs/eco_1.rst``). The
placement at density 0.60 is near the routing limit of the exchange cache,
and the order of two deleted cells was enough to cross it.

Fix: ``scan_stitch.tcl`` removes the tie cells in name order, so that the
placement repeats, and the placement density is judged again at global route
(``runs/place_6.rst``). The ECO is out of the flow. Nothing was judged by the
sign-off command in this run.

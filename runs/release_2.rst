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

The placement stage of b852092 differs from release_1's only in the names of
the tree nets, and global placement came out different (its last iteration
389 with HPWL 2,496,701,481, against 387 and 2,498,650,303). The clock gate
change could not be the cause: on release_1's placement the same tree routed
with no overflow (run g1, ``runs/eco_1.rst``). The placement at density 0.60
is therefore near the routing limit of the exchange cache, and a small
perturbation crosses it.

Fix: the tree nets are named at the final stage again (commit 990bcec), so
that placement is release_1's, and the ECO is out of the flow. Nothing was
judged by the sign-off command in this run.

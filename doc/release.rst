=====================
fcal_port release 1.0
=====================

Release 1.0 is the fcal_port block as built by ``make signoff`` from a clean
clone of commit bb04756 (run release_1, ``runs/release_1.rst``), with the RTL
frozen at commit 04821c8. It is **not signed off**. The sign-off command gave
SIGNOFF FAIL in the run, then SIGNOFF OPEN with the pending rows and record of
this release (26 checks pass, clocks and electrical open), and ``signoff run
--release`` gave SIGNOFF FAIL, because an open item fails under the release
bars.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, and the top-level testbench
     - ``rtl/``, ``tb/``, listed in ``design.json``
   * - Specification, interface, review table, integration notes
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/design_review.rst``,
       ``doc/integration.rst``
   * - Constraints for the func and shift modes
     - ``flow/sdc/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and final-netlist scripts
     - ``flow/config.mk``, ``flow/scripts/``
   * - Sign-off configuration, limits and open items
     - ``signoff/``
   * - Hand-off views (GDS, netlists, abstract LEF, Liberty models at three
       corners, SPEF at three RC corners, boundary SDCs, pin table)
     - built by ``make views`` into ``build/views``, not committed
   * - Run records
     - ``runs/``

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - release_1
   * - Line rate, each direction
     - at most 527 words a frame
     - 527 and 527
   * - Receive-buffer read
     - at most 5 core cycles
     - 4
   * - Setup, every mode and clock, ss
     - at least 0
     - +0.409 ns
   * - Hold and removal, every corner
     - at least 0
     - +0.080 ns and +0.445 ns
   * - Static IR drop per rail
     - at most 3%
     - 0.48%
   * - Core clock insertion delay, ss
     - at most 3.5 ns
     - **4.051 ns**
   * - Port skew of core_clk port registers
     - at most 0.5 ns
     - **0.739 ns at ss**
   * - Clock-pin slew, tt
     - at most 150 ps
     - **161 ps at 3 pins**
   * - Slew and capacitance
     - Liberty's and the SDC's limits
     - **2,383 and 2 pins over at ss**
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Open items
==========

Each is listed in ``signoff/pending`` with its figure and cause.

* The core_clk insertion delay is 4.051 ns against 3.5 ns, after three
  attempts on the tree (``runs/cts_2.rst``). The tree reads about 3.3 ns
  before routing. Its top nets are sized by capacitance alone, and their
  routed resistance slows the next stage.
* The core_clk port registers spread 0.739 ns from their mean at ss, from
  the same branch imbalance. Three clock pins reach 161 ps at tt.
* 2,383 pins exceed the 0.75 ns slew limit at ss and 2 exceed their
  capacitance limit, on nets in and around the exchange cache that are routed
  far from their placement, and behind about 6,400 antenna diodes that were
  added after the last design repair.

Known weaknesses
================

* SRAM timing and power rest on the kit's typical-only view and the
  specification's 6 mW a macro, so every figure that crosses an SRAM is an
  estimate.
* Two mutants survive with their reasons (``doc/testbench.rst``).
* The elasticity buffer inserts IDLE where FC-AL practice inserts the
  current fill word (``doc/design_review.rst``).
* The clock tree is balanced by stage count, not by delay
  (``doc/design_review.rst``, T3).
* The floorplan check's scan-chain tracer missed ``bufbuf`` cells in the
  release run and was fixed after it (``runs/release_1.rst``).

==================
fcal_port releases
==================

Release 1.5
===========

Release 1.5 is the fcal_port block as built in run release_15
(``runs/release_15.rst``), from the RTL of 22c21c0 and the flow of 8617526.
It is signed off: ``make signoff`` at bf4255f gave SIGNOFF PASS with 30 checks
passed (frozen, rebuilt, levels and faults not applicable), the record check
against ``runs/signoff.csv`` renewed from this layout among them, and every
own check passed. The layout was built from the clock tree on at 8617526,
from the synthesized and placed database of release_14 (22c21c0), whose
inputs are the same files; make found it up to date at bf4255f.

What changed from 1.4
---------------------

* Loop initialization marks its own init frames: the low byte of each init
  frame's parameter field carries the mark of an initialization, and a master
  takes only its present LISM and frames as returned. A port that has
  forwarded no lower LISM passes no other init frame on. Review row AA2 is
  mended; rows AA8 to AA11 list what the marks leave.
* The elasticity buffer deletes copies of a LIP in a long run from a write
  level of 14, so a stall's LIP run from a neighbour up to 200 ppm fast no
  longer overflows it (review row AA6). Each deleted copy leaves the LIP
  count one higher until the return wait passes (row AA7), which no run
  checks.
* The ECO puts a repeater before an SRAM input over 95% of the slew limit on
  a net with several loads.
* The clock tree starts levels 2 and up at 0.40 pF, so the register tree
  keeps four levels and an inverter root.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - release_15
   * - Line rate, each direction
     - at most 527 words a frame
     - 527 and 527
   * - Receive-buffer read
     - at most 5 core cycles
     - 5
   * - Setup, every mode and clock, ss
     - at least 0
     - +0.286 ns
   * - Hold, every corner
     - at least 0
     - +0.134 ns
   * - Core clock insertion delay, ss, maximum RC rules
     - at most 3.5 ns
     - 3.318 ns
   * - Slew at ss
     - 0.75 ns
     - no pin over


Release 1.4
===========

Release 1.4 is the fcal_port block as built in run release_13
(``runs/release_13.rst``). It is **not signed off**. ``make signoff`` built it
from a clean clone of 8071f39, from synthesis to GDS, and ran the sign-off
command and the own checks on that layout. The command gave SIGNOFF FAIL with
26 checks passed: rtl failed only on a pending row under which nothing failed,
electrical is open on one pin over the 0.75 ns slew limit at ss
(``rx_buffer1_bank1.macro/din0[19]``, 0.793 ns), and record is open because
``runs/signoff.csv`` holds release_10's figures. Every own check passed.

What changed from 1.3
---------------------

* Loop initialization's return wait is fixed at 398,630 word times, FC-AL's
  longest round trip and 192 more, after the counted-LIP rule gained the
  starting run, the second LIP and the longer LIP phase for a starting run.
  Review rows AA1 to AA6 list what is still open, among them a master that
  can take a frame of an abandoned initialization (AA2, serious).
* Synthesis runs with ``-nordff``, so every RTL register has a partner in the
  final netlist.
* The ECO runs up to three rounds, and global routing runs 60 extra
  iterations and keeps 40% of met1 and 30% of met2 in reserve.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - release_13
   * - Line rate, each direction
     - at most 527 words a frame
     - 527 and 527
   * - Receive-buffer read
     - at most 5 core cycles
     - 5
   * - Setup, every mode and clock, ss
     - at least 0
     - +0.035 ns
   * - Hold, every corner
     - at least 0
     - +0.119 ns
   * - Core clock insertion delay, ss, maximum RC rules
     - at most 3.5 ns
     - 3.422 ns
   * - Slew at ss
     - 0.75 ns
     - 1 pin over (0.793 ns)


Release 1.3
===========

Release 1.3 is the fcal_port block as built in run release_10
(``runs/release_10.rst``). It is **not signed off**. ``make signoff`` built
the stages up to detailed routing from a clean clone of e11ecba, and the ECO,
the final steps, the sign-off command and the own checks ran in the same
checkout at 93ef76c, whose diff from e11ecba touches only the ECO script and
documents. The sign-off command gave SIGNOFF FAIL with 26 checks passed: the
electrical check failed on 44 data-net pins over the 0.75 ns slew limit at
ss, the rtl check failed on 68 RTL registers that have no named partner in
the final netlist, and the record check was open because
``runs/signoff.csv`` held release_8's figures. Every own check passed, the
core clock insertion delay among them.

What changed from 1.2
---------------------

* Loop initialization starts again on a LIP from another port once the LIPs
  that began it have ended and the LIP finds no sent LIP of the engine still
  on the loop (the counted-LIP rule, review rows X1 to X5), so a master that
  receives only its own frames and a port that restarts before any frame of
  its own no longer stop the loop.
* Placement runs at density 0.54.
* The register and macro trees of core_clk each have a port driver and
  trunk, and the register tree's 36 upper nets are routed with a wide rule on
  met3 and met4. The insertion delay is 3.497 ns at ss with the maximum RC
  rules, and no clock-tree pin is over the slew limit.
* The ECO routes only the nets that it changed and routes the wide clock
  nets again whole at the default rule (``runs/cts_4.rst``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - release_10
   * - Line rate, each direction
     - at most 527 words a frame
     - 527 and 527
   * - Receive-buffer read
     - at most 5 core cycles
     - 5
   * - Setup, every mode and clock, ss
     - at least 0
     - +0.328 ns
   * - Hold and removal, every corner
     - at least 0
     - +0.120 ns hold at ff
   * - Static IR drop per rail
     - at most 3%
     - 0.49% on the worse rail
   * - Core clock insertion delay, ss, maximum RC rules
     - at most 3.5 ns
     - 3.497 ns (1.985 ns at tt, 1.351 ns at ff)
   * - Slew and capacitance
     - Liberty's and the SDC's limits
     - **44 pins over slew at ss** (worst 1.506 ns), 1 over capacitance; no clock-tree pin
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Known weaknesses
----------------

* SRAM timing and power rest on the kit's typical-only view and the
  specification's 6 mW a macro, so every figure that crosses an SRAM is an
  estimate.
* The insertion delay is 3 ps inside its limit.
* Two control mutants and one of the whole design survive the run's draw
  (``doc/testbench.rst``).
* The elasticity buffer inserts IDLE where FC-AL practice inserts the
  current fill word (``doc/design_review.rst``).
* No port has a timer, so a disable during initialization can leave the
  loop waiting until the host writes CONTROL.init.

Release 1.2
===========

Release 1.2 is the fcal_port block as built by ``make signoff`` in run
release_8 (``runs/release_8.rst``), at commit ea76e16. It is **not signed
off**. The sign-off command gave SIGNOFF FAIL: 27 checks passed, the electrical check failed on the two clock pins below, and the record check was open, because ``runs/signoff.csv`` held release_6's layout figures, and the project's insertion-delay
check failed. The core clock reaches its latest register in 3.911 ns at ss
with the kit's maximum RC rules, against 3.5 ns, after three trees were tried
(``runs/cts_3.rst``), and two inputs of core_clk inverters on the register
root's net are over the 0.75 ns slew limit at ss. Both misses stand in
``signoff/pending`` with their figures and cause.

What changed from 1.1
---------------------

* Six RTL faults are mended, each with a testbench case that failed on 1.1's
  RTL: a LIP from another port during initialization now starts it again, a
  committed frame leaves whole ahead of the first LIP, an init frame is sent
  whole before a disable, a CONTROL.init write or a restart, ALPA_MAP loads
  from a LISA only once the frame is good, a login that names the own AL_PA
  completes with status 1 and no OPN, and a read that meets the framer's
  writes of one beat takes 5 cycles. The plan, the interface and the review
  table (rows V1 to V10, W1 and W2) say the new rules.
* The insertion delay is read with each corner's own RC rules (maximum at
  ss, nominal at tt, minimum at ff), and the hand-off SPEF includes the via
  resistances.
* The clock tree is 1.1's. On the mended RTL's placement it reads 3.911 ns
  at ss with the maximum rules, where 1.1's layout read 3.662 ns.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - release_8
   * - Line rate, each direction
     - at most 527 words a frame
     - 527 and 527
   * - Receive-buffer read
     - at most 5 core cycles
     - 5
   * - Setup, every mode and clock, ss
     - at least 0
     - +0.411 ns
   * - Hold and removal, every corner
     - at least 0
     - +0.072 ns and +0.171 ns
   * - Static IR drop per rail
     - at most 3%
     - 0.48% VDD, 0.46% VSS
   * - Core clock insertion delay, ss, maximum RC rules
     - at most 3.5 ns
     - **3.911 ns**
   * - Port skew of core_clk port registers
     - at most 0.5 ns
     - 0.411 ns at ss
   * - Clock-pin slew, tt
     - at most 150 ps
     - 128.3 ps
   * - Slew and capacitance
     - Liberty's and the SDC's limits
     - **2 pins over slew at ss** (0.935 and 0.785 ns), none over capacitance
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Known weaknesses
----------------

* SRAM timing and power rest on the kit's typical-only view and the
  specification's 6 mW a macro, so every figure that crosses an SRAM is an
  estimate.
* Three control mutants survive the run's draw (``doc/testbench.rst``): the
  two known ones and one in ``loop_port``'s own-ARB decode, for which no
  better test has been written yet.
* The elasticity buffer inserts IDLE where FC-AL practice inserts the
  current fill word (``doc/design_review.rst``).
* No port has a timer, so a restart that no init frame of the restarting
  port shows to the engine, or a disable during initialization, can leave the
  loop waiting until the host writes CONTROL.init.

Release 1.1
===========

Release 1.1 is the fcal_port block as built by ``make signoff`` in run
release_6 (``runs/release_6.rst``), with the RTL frozen at commit 04821c8. It
is **signed off**: the sign-off command gave SIGNOFF PASS with 29 checks
passed and none open, and every own check of the run passed. The run's clone
was made at 9e464ef and brought to 3152875 before the routed-database ECO
began and to 0cb3942 before the sign-off command ran. The commits between
change only the ECO scripts, the Makefile's ECO recipe, documents and
``signoff/pending``. ``signoff run --release`` on the same layout gave
SIGNOFF PASS with the same 29 checks, and ``signoff run --record`` wrote
this run's figures into ``runs/signoff.csv``.

What changed from 1.0
---------------------

* The clock trees were redesigned, and the core clock meets its 3.5 ns
  insertion delay, its port skew and its clock-pin slew (``runs/cts_2.rst``,
  ``runs/release_3.rst``).
* The flow's estimates are fitted to the slow-corner extraction, and the scan
  enable and reset trees are built from the placed loads (``runs/rc_1.rst``).
* A routed-database ECO in two rounds puts repeaters on long routed nets,
  buffers weak drivers, takes an unneeded hold delay cell off an input path
  and routes only what it changed (``runs/eco_3.rst``). It closed the last
  115 slew misses and the setup miss of release_4.

Contents
--------

The contents are those of release 1.0, below, with the ECO scripts
(``flow/scripts/eco*.tcl``) among the flow scripts, and the hand-off views
built by ``make views`` from variant eco's ``6_final.odb``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - release_6
   * - Line rate, each direction
     - at most 527 words a frame
     - 527 and 527
   * - Receive-buffer read
     - at most 5 core cycles
     - 4
   * - Setup, every mode and clock, ss
     - at least 0
     - +0.031 ns
   * - Hold and removal, every corner
     - at least 0
     - +0.095 ns and +0.175 ns
   * - Static IR drop per rail
     - at most 3%
     - 0.49% VDD, 0.46% VSS
   * - Core clock insertion delay, ss
     - at most 3.5 ns
     - 3.462 ns
   * - Port skew of core_clk port registers
     - at most 0.5 ns
     - 0.360 ns at ss
   * - Clock-pin slew, tt
     - at most 150 ps
     - 145.5 ps
   * - Slew and capacitance
     - Liberty's and the SDC's limits
     - no pin over at any corner
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Known weaknesses
----------------

* SRAM timing and power rest on the kit's typical-only view and the
  specification's 6 mW a macro, so every figure that crosses an SRAM is an
  estimate.
* Setup closes with 0.031 ns to spare at ss, on the input ``rxp_data_ready``.
* Two mutants survive with their reasons (``doc/testbench.rst``), and
  ``+test=init +init_bad_lisa`` fails as a listed miss: a bad LISA after a
  good one replaces ALPA_MAP.
* The elasticity buffer inserts IDLE where FC-AL practice inserts the
  current fill word (``doc/design_review.rst``).
* The ECO's guards against router and antenna violations left have not been
  seen to fail (``doc/design_review.rst``, F1 and F2).
* The 3.462 ns insertion delay was read on the flow's ``6_final.spef``, whose
  wires are close to the kit's nominal rules. Rebuilt from the same RTL and
  flow and read with the maximum RC rules that the plan gives for the slow
  corner, the tree reaches 3.662 ns, over the 3.5 ns limit
  (``runs/cts_3.rst``). Release 1.1 therefore misses that target at the slow
  corner as specified.
* Six faults were found in the RTL after this release: a LIP from another
  port during initialization is ignored and the loop hangs, a LIP can go out
  ahead of a frame that the engine has committed to, an init frame is cut by
  a disable or a new initialization, a bad LISA after a good one replaces
  ALPA_MAP, a login that names the own AL_PA makes the engine send
  OPN(A,A), and a read that meets the framer's two writes of one beat takes
  6 cycles. They are mended on the main line after 1.1, which no release
  holds yet.

Release 1.0
===========

Release 1.0 is the fcal_port block as built by ``make signoff`` from a clean
clone of commit bb04756 (run release_1, ``runs/release_1.rst``), with the RTL
frozen at commit 04821c8. It is **not signed off**. The sign-off command gave
SIGNOFF FAIL in the run, then SIGNOFF OPEN with the pending rows and record of
this release (26 checks pass, clocks and electrical open), and ``signoff run
--release`` gave SIGNOFF FAIL, because an open item fails under the release
bars.

Contents
--------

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
-------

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
----------

Each was listed in ``signoff/pending`` with its figure and cause. Release 1.1 closes all three.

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
----------------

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

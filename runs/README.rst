====
Runs
====

Each row is a run that decided something. Slack is at the slow corner (ss,
1.60 V, 100 C) with the 5% derate and the specification's uncertainty, read
with placement parasitics and ideal clocks until the clock tree is built.
SRAM timing rests on the typical view with a 10% derate and is an estimate.
Dashes are stages the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS core / pcs / reg (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth_32, synth_48
     - ``synth_cache_size.rst``
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 28,525 and 31,465 cells
   * - place_1
     - ``place_1.rst``
     - detailed placement
     - +0.800 / +6.882 / +3.896
     - 0.000
     - +0.102 (ideal clocks)
     - --
     - --
     - 45.0% start, 46% placed
   * - place_2
     - ``place_2.rst``
     - detailed placement
     - +0.906 / +6.164 / +3.803
     - 0.000
     - +0.112 (ideal clocks)
     - --
     - --
     - 45.1% start, 47% placed
   * - place_3
     - ``place_3.rst``
     - detailed placement
     - +1.021 / +6.696 / +3.784
     - 0.000
     - not read
     - --
     - --
     - 45.1% start

===========================================
First synthesis and the exchange cache size
===========================================

The specification plans fcal_port at about 35,000 cells and lets the active-exchange cache
take 16 to 48 entries after trial synthesis. The first synthesis of the full RTL was run
with the flow's own synthesis step (``make synth``, settings in ``flow/config.mk``: ABC
area script, no adder map, ``-noabc`` in the generic pass) at the default of 32 entries,
and again at 48. Cell counts are from the flow's ``synth_stat.txt`` and count every cell,
the ten SRAM macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - EXCHANGE_CACHE_ENTRIES
     - Cells
     - Area (um2, macros included)
   * - synth_32 (RTL of commit af15a44)
     - 32
     - 28,525
     - 2,189,101
   * - synth_48 (same RTL, parameter changed)
     - 48
     - 31,465
     - 2,222,529

Each cache entry costs about 184 cells, so no setting inside the allowed range reaches
35,000. The largest, 48 entries, comes nearest and is the setting from here on. The block
stays about 3,500 cells under the plan, because no logic is added to reach a size.

Of the 31,465 cells at 48 entries, 140 are ``sdlclkp_1`` clock gates and about 9,300 are
flip-flops. The standard cells take 0.315 mm2 next to the
macros' 1.907 mm2. Scan replacement and repair will add to that before the floorplan
utilization is judged.

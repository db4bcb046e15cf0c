release_13a: ff8845b's RTL, stopped in global routing after design repair
=========================================================================

``make signoff`` on a clean clone of ff8845b built the RTL of a63bdb0 (the
return wait of the longest LIP phase) with the flow's 60 extra global-routing
iterations. Synthesis gave 32,835 cells. The run stopped in global routing,
44 minutes after it began, so nothing was judged.

The tree read 3.380 ns of insertion delay at ss with placement estimates
(``scripts/insertion_delay.tcl`` on its ``4_1_cts.odb``)::

  core_clk: 8738 sinks, latest 3.380 ns at transmit_framer.prefetch_buffer[0].beat[16]$_DFF_P_/CLK,
            earliest 2.501 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns

The first global route ended with no overflow after 31 of its 60 extra
iterations::

  Total          2148713        564851           26.29%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 4938695 um

Design repair on the global routes then resized 512 cells and added 309
buffers, and the incremental route of the nets it changed stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its report names one gcell in the middle band's west part, one track over
capacity, with nets of the loop-initialization buffer, the register file and
the scan enable tree::

  violation type: Horizontal congestion
        srcs: ... net:initialization.buffer_word\[12\].value\[13\] net:registers.alpa_config_gate.enable ...
        comment: capacity:12 usage:13 overflow:1
        bbox = (476.1000, 938.4000) - (483.0000, 945.3000) on Layer -

``release_13a/place.png`` is the placed layout (``make place-image`` in the
run's checkout). At density 0.54 the logic forms one block across the west
and centre of the band, and the gcell lies inside it.

Trials
------

Global routing was run again on the run's ``4_cts.odb`` with two changes of
the layer reserve in ``flow/scripts/global_route.tcl``, on 6 threads each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Reserve met1 / met2 / met3 / met4
     - Result
   * - run
     - 0.45 / 0.35 / 0.10 / 0.10
     - GRT-0232 after design repair, one gcell over by 1
   * - grtB
     - 0.45 / 0.35 / 0.05 / 0.05
     - GRT-0232 after design repair, one gcell over by 1 at (393-400, 883-890 um)
   * - grtA
     - 0.40 / 0.30 / 0.10 / 0.10
     - whole stage with no overflow, 4,780,947 um; 36 pins over slew and 2
       over capacitance after the project's repair, for the ECO

The flow takes grtA's reserve (8071f39). The blocks of logic that the
placement at 0.54 makes were not changed, and grtA's database was not routed
in detail.

Not checked
-----------

Nothing of this layout was judged by the sign-off command or the own checks.

release_12: the return-wait RTL, stopped in global routing
==========================================================

``make signoff`` on a clean clone of f9ec012 built the RTL with the return
wait of 55dbdc2 and the ECO of release_10 with a third round. Synthesis gave
32,739 cells, 860 more than release_10's 31,879, most of them the return
wait's two 20-bit counters and their comparisons. The run stopped in global
routing, 19 minutes after it began, so nothing was judged.

The tree read 3.182 ns of insertion delay at ss with placement estimates
(``scripts/insertion_delay.tcl`` on its ``4_1_cts.odb``), against 3.401 ns in
release_11 and 3.359 ns for release_10's tree::

  core_clk: 8738 sinks, latest 3.182 ns at exchanges.cache.slot[12].data[33]$_DFF_P_/CLK,
            earliest 2.501 ns at rx_buffer0_bank1.macro/clk1, limit 3.500 ns

Global routing ended its 30 extra iterations with overflow left, and the flow
stops on it::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met2            583360        155423           26.64%             0 /  1 /  1
  met3            615601        175590           28.52%             1 /  0 / 48
  met4            397007         69092           17.40%             1 /  1 / 14
  Total          2148424        561150           26.12%             2 /  2 / 63
  [ERROR GRT-0116] Global routing finished with congestion.

The last congestion report names one place, a gcell of no capacity beside
``tx_buffer_bank0``'s read-data pins, with two of its read-data nets::

  violation type: Vertical congestion
        srcs: net:tx_buffer_bank0.read_data\[0\] net:tx_buffer_bank0.read_data\[12\]
        bbox = (1876.8000, 455.4000) - (1883.7000, 462.3000) on Layer -

After 5 iterations the report had 406 such places. The same kind of gcell,
at a macro's read-data pins, stopped an earlier trial with the macro tree's
wide nets (``cts_3.rst``). Why this placement puts more demand there than
release_11's, which routed with no overflow, was not read.

Global routing of the same ``4_cts.odb`` again, with 60 extra iterations in
place of 30 (trial grt60, 150 s on 8 threads), ended with none::

  met3            615601        173506           28.18%             0 /  0 /  0
  met4            397007         64573           16.26%             0 /  0 /  0
  Total          2148424        556450           25.90%             0 /  0 /  0

a63bdb0 sets the flow's global routing to 60 extra iterations. The trial's
design repair and detailed routing were not run to their end.

``release_12/place.png`` is the placed layout (``make place-image`` in the
run's checkout): the ten SRAMs in two rows and the logic in the band between
them, densest under the west and centre receive banks.

Not checked
-----------

Nothing of this layout was judged by the sign-off command or the own checks,
and no detailed routing was run, following the rule that detailed routing
starts only with no overflow.

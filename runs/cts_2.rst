cts_2: the redesigned core_clk tree, three attempts
===================================================

route_2's tree reached its latest flop in 5.597 ns against 3.5 ns, in nine
stages with upper nets near 0.3 pF and slews near the SDC's 0.75 ns. Three
attempts followed, each with its stage budget in *fcal_port plan*, section
Clock tree, written before the run. Each was judged after the tree on the
placed database, with placement parasitics: the insertion-delay script at the
slow corner with the 5% derate, the clock-pin slew at the typical corner, and
the spread of the clock arrival at the 694 to 698 registers on core_clk ports
(read from OpenSTA, not the sign-off command, which judges port skew only on
the routed layout).

a. Tree structure
-----------------

Trials on place_4's placement (commit a17389c), with the tree script run
outside the flow. The kept structure (d1) is the one of the plan: clkinv_16
levels under a load bound, gate copies that drive their own flops, clkbuf_16
leaves only under free flops, and the macro pins on a tree of their own.

=====  ==============================================================  ==========
Trial  Change                                                          Latest (ns)
=====  ==============================================================  ==========
a3     one inverter tree for flops and macros, inverter at the port    4.189
a4     the macro pins on a branch of their own                         3.357
a5     macro leaf nets held to 0.3 ns of slew at the typical corner    3.174
a9     lighter macro levels; 16 macro clock pins over 150 ps           2.987
a10    six macro levels                                                3.455
c1     load-bounded register levels                                    3.204
d1     level 1 to 32 loads, macro levels of 0.45 and 0.55 pF           3.073
=====  ==============================================================  ==========

In the flow the same script first read 5.112 ns (density 0.50) and 5.176 ns
(density 0.65). The flow's tree step clones each clock inverter so that it
drives one load, which left level-2 inverters driving 32 clones (1.22 pF,
1.26 ns of slew), and the tree builder, given the port net, added two
clkbuf_16 stages and a 0.247 pF port net::

  1    0.247    1.057    0.812    0.812 ^ core_clk (in)
  2    0.063    0.139    0.659    1.471 ^ clkbuf_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
  32   1.220    1.255    1.094    4.354 v core_clk_level_2_2_21993/Y (sky130_fd_sc_hd__clkinv_16)

``clock_tree.tcl`` now replaces both commands for the rest of the tree step.
It also moves a driver whose centroid falls on a macro to the macro's edge,
and gives each tree a clkbuf_16 root where an odd count of levels would hang
more than 0.45 pF on the trunk.

b. Placement for the tree
-------------------------

The placement density was raised from 0.50 so that the logic gathers nearer
its macros and ports (``runs/cts_2/place_ft50.png``,
``runs/cts_2/place_ft65.png``). Every run used the flow of this record, with
the scan enable and reset trees of place_5. At 0.65 global routing
overflowed in the exchange cache, where the gate copies, their clock nets and
the cache's muxes meet (129 overflows after 30 extra iterations, max 2 a
routing cell; ``runs/route_3/congestion_065.png``)::

  met3            621352        164269           26.44%             2 /  0 / 92
  met4            397281         64266           16.18%             1 /  1 / 33
  [ERROR GRT-0116] Global routing finished with congestion.

At 0.60 global routing ended with no overflow. Four placed top items of the
register tree first spread over more than the 0.45 pF top limit, so a fifth
level and clkbuf_16 roots were added (3.479 ns). With a top net of up to
0.55 pF (``top_limit``), the tree keeps four levels and inverter roots.

=========================  =============  =============  =================  =================
Figure                     0.50           0.65           0.60, top 0.45 pF  0.60, top 0.55 pF
=========================  =============  =============  =================  =================
Leaf drivers               1,761          1,618          1,637              1,637
core_clk latest (ss)       3.546 FAIL     3.254 PASS     3.479 PASS         3.322 PASS
core_clk earliest (ss)     2.552          2.421          2.556              2.350
Port registers, mean (ss)  3.158          2.875          --                 2.860
Port registers, spread     -0.418/+0.238  -0.386/+0.261  --                 -0.582/+0.306
Means at tt / ff           1.892/1.359    1.729/1.249    --                 1.718/1.234
Clock pins over 150 ps tt  0 (0.122)      0 (0.120)      --                 0 (0.121)
Global route overflow      not run        129            0                  see route_3
=========================  =============  =============  =================  =================

Times are in ns. At 0.60 with the 0.55 pF top (the flow's setting, run again
on 8 threads in ``make cts``), 11 clock gate copies of
``receive_read.output_queue``, whose enables come from ``rxp_`` ports, lie
0.58 ns ahead of the mean at ss. They are clock gates, reached one stage
before their flops. No register lies more than 0.5 ns from the mean at any
corner, and the gate copies stay within it at tt and ff.

Path to the latest flop at 0.60 (``exchanges.cache.slot[16].data[60]``)::

  1    0.056    0.254    0.197    0.197 ^ core_clk (in)
  2    0.380    0.409    0.422    0.619 v core_clk_port_driver/Y (sky130_fd_sc_hd__clkinv_16)
  4    0.464    0.467    0.602    1.221 ^ core_clk_root_0/Y (sky130_fd_sc_hd__clkinv_16)
  2    0.236    0.280    0.458    1.679 v core_clk_level_4_3/Y (sky130_fd_sc_hd__clkinv_16)
  3    0.263    0.268    0.361    2.040 ^ core_clk_level_3_7/Y (sky130_fd_sc_hd__clkinv_16)
  3    0.297    0.323    0.397    2.437 v core_clk_level_2_20/Y (sky130_fd_sc_hd__clkinv_16)
  16   0.253    0.263    0.378    2.815 ^ core_clk_level_1_71/Y (sky130_fd_sc_hd__clkinv_16)
  7    0.035    0.193    0.506    3.321 ^ exchanges.cache.slot[16].gate.gate_copy_15/GCLK (sky130_fd_sc_hd__sdlclkp_4)

c. Clock entry and root
-----------------------

On copies of d1's database the core_clk pin was moved along the south edge
and the tree built again. At x = 601 um (the west channel, under the logic's
centroid in x) the latest flop read 3.152 ns, later than d1's 3.073 ns,
because the trunk to the macro root grew. At x = 860 um the pin lies under a
macro, which the plan forbids, and gained 0.005 ns. The roots already stand at
the centroids of their loads, so the pin stays at the channel west of the
centre macro.

Clock gate enables
------------------

Each gate copy is a new load on its gate's enable, so about 1,500 copies
triple the enable fanout. The first repair after the tree left 34 enables
short, the worst -2.086 ns, on a ``nor2_2`` that drove 17 copies across the
band::

  17    0.330    5.528    4.320   15.178 ^ _42527_/Y (sky130_fd_sc_hd__nor2_2)
                 5.536    0.177   15.354 ^ receive_read.output_queue[0].slot_gate.gate_copy_4/GATE (sky130_fd_sc_hd__sdlclkp_4)
                         -1.321   13.129   library setup time

``flow/scripts/post_cts.tcl`` now repairs slew and capacitance before timing.
That repair buffered 166 nets (414 buffers, 175 resized), and the timing
repair then found no setup miss and added 558 hold buffers::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 558 hold buffers.

The tree is unchanged by either repair. On the flow's final settings (density
0.60) the repair after the tree buffered 165 nets, found no setup miss and
added 432 hold buffers, and ``make tree-insertion`` read 3.322 ns
(``runs/cts_2/insertion_delay.txt``).

Not checked
-----------

The trials use placement parasitics. Clock-gate enable timing with about
1,500 gate copies is judged by the flow's repair and the sign-off run, not
here. The a and c trials ran on an earlier placement, and their databases
are not kept.

place_2: placement at 48 cache entries
======================================

This run took the RTL with 48 exchange cache entries (commit a0d6db9, with
the working-tree edits of ``rtl/loop_init.sv`` and ``rtl/exchange_cache.sv``
that were in progress) through the flow through placement at 4 threads. It
fixes the outline that ``flow/config.mk`` now derives.

Synthesis gave 31,334 cells. With the place_1 outline the floorplan stood at
45.8%, so the core was derived again from the areas of this synthesis and
its scan flops, at 2.793 x 1.862 mm, which gives 45.1% at the floorplan.
Nothing else changed from place_1, whose setup slack had left no path to
work on.

The picture (``runs/place_2/layout.png``) shows the same shape as place_1.
The logic gathers in the west half of the band, near the payload and
register ports, and the two east columns and the SerDes ports are served by
long wires.

Results
-------

================================  ===========  ===========
Figure                            place_1      place_2
================================  ===========  ===========
Synthesized cells                 28,525       31,334
Scan flops                        8,117        9,276
Core (um)                         2769 x 1846  2793 x 1862
Starting utilization              45.0%        45.1%
Instances after placement         77,062       81,525
Utilization after placement       46%          47%
core_clk worst setup slack        +0.800 ns    +0.906 ns
pcs_clk worst setup slack         +6.882 ns    +6.164 ns
reg_clk worst setup slack         +3.896 ns    +3.803 ns
Setup TNS                         0.000 ns     0.000 ns
Worst hold slack (ideal clocks)   +0.102 ns    +0.112 ns
Placement time                    35 min       37 min
================================  ===========  ===========

Slack is read at the slow corner with placement parasitics and ideal clocks
(``make place-timing``). The worst core_clk path again runs from the
``txp_data_valid`` input to ``transmit_buffer.txp_data_ready``, and the next
ones end in ``receive_read`` with 1.2 to 1.6 ns to spare. The worst reg_clk
path is the scan output of chain 7.

``make check-floorplan`` passed. ``signoff run --early`` on the placed
database passed lock, sdc, constrained, exceptions and the tap rule, with the
verdict SIGNOFF PARTIAL that an early run gives at best.

What was not checked
--------------------

As for place_1, the clock tree, routing and extraction were not run, wires
are estimated with met1's resistance, SRAM timing is an estimate from the
typical view, and hold is judged with ideal clocks only.

place_3: placement of the committed RTL with supplies connected
===============================================================

This run took commit 04821c8 (48 cache entries, the shared CRC-32 step, and
``global_connect`` after global placement and resizing) through the flow to
detailed placement at 4 threads, with ``make place``, ``make place-timing``,
``make place-image`` and ``make check-floorplan``. It gives the figures that
the README quotes. The same commit passed the CI run through global
placement (``make ci``: 5 passed, 0 failed, 2,409 s).

Synthesis gave 31,073 cells, 261 fewer than place_2. The change is the CRC
step, now one function of the package, and the ``loop_init`` writes that no
longer use a variable part-select. The outline is that of place_2, and the
floorplan stood at 45.1%.

The logic again gathers in the west half of the band, next to the payload and
register ports (``runs/place_3/layout.png``). The worst core_clk path moved
from the ``txp_data_valid`` input to the ``rxp_req_valid`` input, which ends in
``receive_read.outstanding``.

Results
-------

================================  ===========  ===========
Figure                            place_2      place_3
================================  ===========  ===========
Synthesized cells                 31,334       31,073
Scan flops                        9,276        9,276
Starting utilization              45.1%        45.1%
core_clk worst setup slack        +0.906 ns    +1.021 ns
pcs_clk worst setup slack         +6.164 ns    +6.696 ns
reg_clk worst setup slack         +3.803 ns    +3.784 ns
Setup TNS                         0.000 ns     0.000 ns
Global placement time             32 min       33 min
================================  ===========  ===========

Report lines (``make place-timing``)::

  report_slack: core_clk worst setup slack   1.021 ns, rxp_req_valid to receive_read.outstanding[2]$_DFF_PN0_/D
  report_slack: pcs_clk  worst setup slack   6.696 ns, scan_in[6] to pcs_reset.release_stage$_DFF_PN0_/SCD
  report_slack: reg_clk  worst setup slack   3.784 ns, reg_req to register_port.held_wdata[18]$_DFFE_PP_/DE

``make check-floorplan`` passed, with all 9,276 scan flops on the eight
chains, every macro inside the core, on the grid and apart, and every supply
pin on a net.

What was not checked
--------------------

As for place_1 and place_2: no clock tree, routing or extraction, so the
slacks carry no skew and no routed parasitics, and SRAM timing is an estimate
from the typical view. Hold was not read for this run with the fast corner.

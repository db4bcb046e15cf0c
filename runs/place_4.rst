place_4: placement with the west clock channel and the new macro edge
=====================================================================

This run placed commit a17389c at 4 threads (``FLOW_VARIANT=v2`` of the ORFS
makefile, so that route_1's database stayed in place). Against place_3 it
moves ``core_clk`` and ``core_rst_n`` to the mouth of the channel west of the
centre macro, the south macros 5.3 um up so that their pin edge stands 0.8 um
below a routing-cell boundary (route_1), and bounds ``scan_en`` and
``test_mode`` by half the shift period in the flow's SDC. The RTL and
synthesis are those of place_3.

================================  ===========  ===========
Figure                            place_3      place_4
================================  ===========  ===========
Synthesized cells                 31,073       31,073
Starting utilization              45.1%        45.1%
core_clk worst setup slack        +1.021 ns    +1.068 ns
pcs_clk worst setup slack         +6.696 ns    +6.637 ns
reg_clk worst setup slack         +3.784 ns    +3.690 ns
Setup TNS                         0.000 ns     0.000 ns
Hold, ideal clocks                not read     +0.165 ns
================================  ===========  ===========

Report lines (``flow/scripts/report_slack.tcl``)::

  report_slack: core_clk worst setup slack   1.068 ns, rxp_req_valid to receive_read.next_address[6]$_DFF_P_/D
  report_slack: pcs_clk  worst setup slack   6.637 ns, elasticity_buffer.fifo.entries[4].entry_word[6]$_DFF_P_/Q to scan_out[6]
  report_slack: reg_clk  worst setup slack   3.690 ns, register_port.reg_rdata[8]$_DFFE_PP_/Q to scan_out[7]
  tns max 0.000
  worst slack min 0.165

``scripts/check_floorplan.tcl`` passed on the placed database (45.1% starting
utilization, ``core_clk`` at x 1127.2 um in the channel from 1116.4 to
1186.3 um, every macro's pin edge on its grid offset, 9,276 scan flops on the
eight chains), and ``signoff run --early`` passed on its global placement
(lock, exceptions, constrained, sdc and taps). The logic still gathers in the
west half of the band.

As for place_3, the slacks carry no clock tree and no routed parasitics, and
SRAM timing is an estimate from the typical view.

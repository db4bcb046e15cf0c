# Global route settings

source flow/scripts/padding.tcl

# Reduce layer capacity
# Set here rather than at the floorplan, because the placer reads these too
# and, on a flat block with SRAMs, inflated cells by half and overflowed.
# At 0.45 and 0.35 on met1 and met2 the incremental route after design repair
# stopped on one gcell over capacity (GRT-0232) among the loop-initialization
# buffer's flops and gates, in run release_13a and in a trial of 0.05 on met3
# and met4. At 0.40 and 0.30 the whole stage ran with no overflow on the same
# clock tree.
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Design repair margins
# On release_3's global routes, with the wire parasitics of set_rc.tcl and the
# diodes in place, 83% of the pins that sign-off's extraction puts over the
# slew limit read over 90% of it, and 90% read over 80% of it. Repair at this
# stage aims at 90% of each limit. At 80% the incremental global route after
# repair stopped on congestion (GRT-0232, run rc1 of runs/rc_1.rst).
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10

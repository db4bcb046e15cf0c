# Global route settings

source flow/scripts/padding.tcl

# Reduce layer capacity
# Set here rather than at the floorplan, because the placer reads these too
# and, on a flat block with SRAMs, inflated cells by half and overflowed.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

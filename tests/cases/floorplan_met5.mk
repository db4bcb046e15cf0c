# Floorplan settings that route signals on met5
export FLOORPLAN_UTILIZATION = 45
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export MACRO_EDGE_GAP = 40
export MACRO_CHANNEL = 70

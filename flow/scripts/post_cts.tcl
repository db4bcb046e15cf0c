# Timing repair on the built tree

# Read the constraints again with the tree built
# Port budgets then count from the mean clock arrival at the registers.
# SDC_FILE is unset at this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair slew and capacitance on the clock gate enables
# Each gate copy adds a load to its gate's enable, so an enable net can reach
# 17 copies across the band (0.33 pF and 5.5 ns of slew on a nor2_2 in the
# first build). Clock nets are left as built.
repair_design

# Repair setup and hold against the propagated clocks
repair_timing_helper

# Legalize the repair buffers and connect their supplies
detailed_placement
global_connect
check_placement -verbose

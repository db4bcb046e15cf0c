# fcal_port on sky130hd

export DESIGN_NAME = fcal_port
export DESIGN_NICKNAME = fcal_port
export PLATFORM = sky130hd

# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 4

export WORK_HOME = build/flow
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

calc = $(shell awk 'BEGIN { print $(1) }')

# Sources
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export VERILOG_FILES := $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/sdc/func.sdc

# SRAM macros
# Run-time copies made by flow/scripts/macros.tcl from the kit.
KIT_DIR = $(WORK_HOME)/kit
export FLOW_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(FLOW_MACROS),$(KIT_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FLOW_MACROS),$(KIT_DIR)/$(macro).lib)
# The GDS merge reads the kit's own layout of each macro.
export ADDITIONAL_GDS = $(foreach macro,$(FLOW_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Corners
# The SRAM has only a typical view, which both corners read.
LIB_HOME = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_HOME)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(LIB_HOME)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
# route_2 lost up to 0.12 ns of hold slack between the global-route estimate
# and extraction, so hold is repaired to 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15

# Wire parasitics of every estimate
# Fitted to the slow-corner extraction, where the platform's values of nominal
# metal put most slew misses under the limit (runs/rc_1.rst).
export LAYER_PARASITICS_FILE = flow/scripts/set_rc.tcl

# Synthesis
# On sky130hd the area script is the one that maps for delay, and the stock
# adder map and synth's own ABC pass give slower logic at this size.
export ABC_AREA = 1
export ADDER_MAP_FILE =
# -nordff keeps flip-flops out of memory read ports. Merged into the AL_PA
# table of loop_init, search_index left eight unnamed flops behind the table
# that the RTL does not have, and the rtl check could not pair them.
export SYNTH_ARGS = -noabc -nordff
export ABC_CLOCK_PERIOD_IN_PS = 12549

# Floorplan
# The core holds 45% of cells, taps and macros at 1.5:1. Ten macros of
# 479.78 x 397.5 um take 1.907 mm2. The synthesis with 48 cache entries and
# scan flops (runs/place_2) gives 0.380 mm2 of cells, and taps take 1.03% of
# the core, so the core is 2.287 / (0.45 - 0.0103) = 5.200 mm2, which is
# 1.862 mm tall and 2.793 mm wide. The die margin is 1.5 times wider at the
# sides than at the top and bottom, so that the die keeps the same aspect.
CORE_HEIGHT := 1862
CORE_WIDTH := $(call calc,1.5 * $(CORE_HEIGHT))
MARGIN_Y := 20
MARGIN_X := $(call calc,1.5 * $(MARGIN_Y))
export CORE_AREA := $(MARGIN_X) $(MARGIN_Y) $(call calc,$(MARGIN_X) + $(CORE_WIDTH)) $(call calc,$(MARGIN_Y) + $(CORE_HEIGHT))
export DIE_AREA := 0 0 $(call calc,2 * $(MARGIN_X) + $(CORE_WIDTH)) $(call calc,2 * $(MARGIN_Y) + $(CORE_HEIGHT))
export FLOORPLAN_UTILIZATION = 45

export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export MACRO_EDGE_GAP = 40
export MACRO_CHANNEL = 70
export PDN_TCL = flow/scripts/pdn.tcl

# Placement
# Routability-driven placement reads the global route's layer adjustments and
# inflates cells on a flat block with SRAMs, so it is off. The soft blockages
# over the channels keep their mouths free instead. A denser placement brings
# the logic closer to its macros and ports and shortens the core_clk tree
# (3.546 ns at 0.50, 3.254 ns at 0.65), but at 0.65 global routing overflowed
# in the exchange cache (runs/cts_2.rst, runs/route_3.rst). At 0.60 the netlist
# of the counted-LIP RTL left 1,018 overflows and at 0.57 268, while 0.54
# routed with no overflow after 21 extra passes (runs/release_9.rst).
export PLACE_DENSITY = 0.54
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/scripts/pins.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/padding.tcl
export PRE_GLOBAL_PLACE_TCL = flow/scripts/fanout_tree.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/place_capture.tcl
export POST_RESIZE_TCL = flow/scripts/connect_supplies.tcl

# Clock tree
# The project's script builds the three clock trees, with the core_clk trunk,
# and the tree builder is not run. Timing repair waits for the constraints to
# be read again on the built tree.
export PRE_CTS_TCL = flow/scripts/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export FLOW_SDC = flow/sdc/func.sdc

# Routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl
# Global routing gets twice the stock 30 extra iterations. Release_12's tree
# ended 30 of them with 63 overflow at tx_buffer_bank0's read-data pins, and
# 60 on the same database ended with none (runs/release_12.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
# Antennas are repaired once, in the hook above, with a margin
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Stage inputs that ORFS does not track
# A change to a setting of this file needs the flow restarted from the stage
# that reads it.
$(FLOW_RESULTS)/clock_period.txt: flow/sdc/common.sdc flow/sdc/func.sdc
$(FLOW_RESULTS)/2_1_floorplan.odb: flow/scripts/scan_replace.tcl
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: flow/scripts/scan_stitch.tcl
$(FLOW_RESULTS)/3_2_place_iop.odb: flow/scripts/pins.tcl
$(FLOW_RESULTS)/3_3_place_gp.odb: flow/scripts/fanout_tree.tcl flow/scripts/clusters.tcl flow/scripts/place_capture.tcl flow/scripts/connect_supplies.tcl flow/scripts/set_rc.tcl flow/scripts/via_resistance.tcl
$(FLOW_RESULTS)/3_4_place_resized.odb: flow/scripts/set_rc.tcl flow/scripts/via_resistance.tcl
$(FLOW_RESULTS)/3_5_place_dp.odb: flow/scripts/padding.tcl
$(FLOW_RESULTS)/4_1_cts.odb: flow/scripts/padding.tcl flow/scripts/clock_tree.tcl flow/scripts/clusters.tcl flow/scripts/post_cts.tcl flow/scripts/set_rc.tcl flow/scripts/via_resistance.tcl
$(FLOW_RESULTS)/5_1_grt.odb: flow/scripts/global_route.tcl flow/scripts/padding.tcl flow/scripts/post_global_route.tcl flow/scripts/set_rc.tcl flow/scripts/via_resistance.tcl

# fcal_port

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk
FLOW_RESULTS = build/flow/results/sky130hd/fcal_port/base
KIT = build/flow/kit
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

.DEFAULT_GOAL := all

# A recipe that fails after writing its target leaves no target behind.
.DELETE_ON_ERROR:

LIB_HOME = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIBS = $(LIB_HOME)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/$(SRAM).lib
FAST_LIBS = $(LIB_HOME)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT)/$(SRAM).lib

# Hand-off views and the extracted parasitics that other targets read
include views.mk

.PHONY: synth floorplan place cts global-route route finish insertion-delay tree-insertion insertion-corners scan-shift four-state \
    check-withdrawn-final signoff eco early check-floorplan check-withdrawn place-timing place-image \
    all function bench-long place-global early-global check-floorplan-global ci

# SRAM views
$(KIT)/$(SRAM).lef $(KIT)/$(SRAM).lib &: flow/scripts/macros.tcl flow/withdrawn_macros.txt
	tclsh flow/scripts/macros.tcl $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(KIT) $(SRAM)

# Flow through placement
synth: $(KIT)/$(SRAM).lef $(KIT)/$(SRAM).lib
	$(ORFS) synth
	tclsh scripts/check_withdrawn.tcl $(FLOW_RESULTS)/1_2_yosys.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Clock tree, routing and GDS
# These stages run on 12 threads, which is pinned so that they repeat exactly.
LAYOUT_ORFS = $(ORFS) NUM_CORES=12

cts: place
	$(LAYOUT_ORFS) cts

global-route: cts
	$(LAYOUT_ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: global-route
	$(LAYOUT_ORFS) route

# Routed-database ECO, then the final steps in flow variant eco
# The ECO runs up to three rounds. Round one (variant eco_1) reads variant
# base's routed database, and each later round reads the one before, to repair
# what the new routes of that round moved. Round three (variant eco) runs only
# when round two's own extraction still finds a pin over the slew or
# capacitance limit or a path that misses setup or hold; otherwise round two's
# database is taken as it is. ORFS's final steps make 6_final from variant
# eco's 5_route.odb.
ECO_1_RESULTS = build/flow/results/sky130hd/fcal_port/eco_1
ECO_2_RESULTS = build/flow/results/sky130hd/fcal_port/eco_2
ECO_RESULTS = build/flow/results/sky130hd/fcal_port/eco
ECO_LOGS = build/flow/logs/sky130hd/fcal_port

eco: route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb

# Each routing attempt that stops on a pin without an access point adds the
# pin to 5_4_eco_reroute.txt, and the next attempt routes its net again.
# $(1) is the variant read and $(2) the variant written.
ECO_SCRIPTS = flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
    flow/scripts/eco_common.tcl flow/scripts/padding.tcl flow/scripts/via_resistance.tcl
eco_round = \
	mkdir -p $(dir $(FLOW_RESULTS))$(2) && \
	rm -f $(dir $(FLOW_RESULTS))$(2)/5_route.odb $(dir $(FLOW_RESULTS))$(2)/5_4_eco_reroute.txt && \
	cp $(dir $(FLOW_RESULTS))$(1)/5_route.sdc $(dir $(FLOW_RESULTS))$(2)/5_route.sdc && \
	export ECO_SOURCE=$(1) && \
	$(LAYOUT_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	$(LAYOUT_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	for attempt in 1 2 3 4; do \
	    reroute=$(dir $(FLOW_RESULTS))$(2)/5_4_eco_reroute.txt; \
	    pins=$$(cat $$reroute 2>/dev/null | wc -l); \
	    $(LAYOUT_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt && break; \
	    [ "$$(cat $$reroute 2>/dev/null | wc -l)" -gt "$$pins" ] || exit 1; \
	done && \
	test -f $(dir $(FLOW_RESULTS))$(2)/5_route.odb

$(ECO_1_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_SCRIPTS)
	$(call eco_round,base,eco_1)

$(ECO_2_RESULTS)/5_route.odb: $(ECO_1_RESULTS)/5_route.odb
	$(call eco_round,eco_1,eco_2)

# The last routing attempt's log of round two holds its final judgement.
$(ECO_RESULTS)/5_route.odb: $(ECO_2_RESULTS)/5_route.odb
	@judged=$$(ls -v $(ECO_LOGS)/eco_2/5_5_eco_route_*.log | tail -1); \
	line=$$(grep "^eco: final," $$judged); \
	test -n "$$line" || { echo "eco: no final judgement in $$judged"; exit 1; }; \
	echo "$$line"; \
	if echo "$$line" | grep -Eq "final, 0 pins over slew, 0 over capacitance, setup [0-9.]+ ns, hold [0-9.]+ ns"; then \
	    echo "eco: round two is clean, so its database is final"; \
	    mkdir -p $(ECO_RESULTS) && cp $(ECO_2_RESULTS)/5_route.odb $(ECO_2_RESULTS)/5_route.sdc $(ECO_RESULTS)/; \
	else \
	    echo "eco: round three repairs what round two left"; \
	    $(call eco_round,eco_2,eco); \
	fi

finish: eco
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(LAYOUT_ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Clock insertion delay at the slow corner, from the routed layout
# Each corner reads the kit's RC rules that go with it: ss the maximum, tt the
# nominal and ff the minimum. The flow's 6_final.spef comes from the
# platform's one rule set, which is close to the nominal rules.
# A limit far under the built tree must fail before the real limit is judged.
# $(1) is the database, $(2) its parasitics (placement estimates if empty),
# $(3) the Liberty files, $(4) the report and $(5) the limits.
INSERTION_LIMITS = core_clk 3.5
insertion_delay = DELAY_ODB=$(1) DELAY_SPEF=$(2) DELAY_LIBERTY="$(3)" DELAY_REPORT=$(4) DELAY_LIMITS="$(5)" \
    openroad -no_init -no_splash -exit -threads 4 scripts/insertion_delay.tcl
SLOW_SPEF = $(VIEWS_DIR)/fcal_port.max.spef
TYPICAL_SPEF = $(VIEWS_DIR)/fcal_port.nom.spef
FAST_SPEF = $(VIEWS_DIR)/fcal_port.min.spef

insertion-delay: finish $(SLOW_SPEF)
	@if $(call insertion_delay,$(FINAL_ODB),$(SLOW_SPEF),$(SLOW_LIBS),build/flow/insertion_delay_tight.txt,$$(cat tests/cases/insertion_tight.limits)) \
	    > build/flow/insertion_delay_tight.log; then \
	    echo "insertion-delay: the tight limit passed"; exit 1; \
	fi
	grep "FAIL, core_clk" build/flow/insertion_delay_tight.log
	@echo "insertion-delay: the tight limit failed, as it must"
	$(call insertion_delay,$(FINAL_ODB),$(SLOW_SPEF),$(SLOW_LIBS),build/flow/insertion_delay.txt,$(INSERTION_LIMITS))

# Insertion delay of the built tree, before routing, with placement estimates
tree-insertion: cts
	$(call insertion_delay,$(FLOW_RESULTS)/4_1_cts.odb,,$(SLOW_LIBS),build/flow/insertion_delay_cts.txt,$(INSERTION_LIMITS))

# Insertion delay of the routed layout at the typical and fast corners, for
# the integration notes; the 3.5 ns limit is the slow corner's
TT_LIBS = $(LIB_HOME)/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT)/$(SRAM).lib
insertion-corners: finish $(TYPICAL_SPEF) $(FAST_SPEF)
	$(call insertion_delay,$(FINAL_ODB),$(TYPICAL_SPEF),$(TT_LIBS),build/flow/insertion_delay_tt.txt,$(INSERTION_LIMITS))
	$(call insertion_delay,$(FINAL_ODB),$(FAST_SPEF),$(FAST_LIBS),build/flow/insertion_delay_ff.txt,$(INSERTION_LIMITS))

# Gate-level simulations of the final netlist
# Each bad case must fail before the real run is judged.
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
FINAL_ODB = $(ECO_RESULTS)/6_final.odb

scan-shift: finish
	mkdir -p build/sims
	@if tclsh scripts/scan_shift.tcl --edit tests/cases/scan_swap.tcl $(FINAL_NETLIST) $(FINAL_ODB) \
	    > build/sims/scan_swap.log; then \
	    echo "scan-shift: the swapped chain passed"; exit 1; \
	fi
	grep "scan_shift: FAIL, 1 of 8 chains failed" build/sims/scan_swap.log
	@echo "scan-shift: the swapped chain failed, as it must"
	tclsh scripts/scan_shift.tcl $(FINAL_NETLIST) $(FINAL_ODB)

four-state: finish
	mkdir -p build/sims
	@if tclsh scripts/four_state.tcl --case tests/cases/four_state_no_core_reset.args $(FINAL_NETLIST) \
	    > build/sims/four_state_bad.log; then \
	    echo "four-state: the run without core reset passed"; exit 1; \
	fi
	grep "four_state: FAIL, control output" build/sims/four_state_bad.log
	@echo "four-state: the run without core reset failed, as it must"
	tclsh scripts/four_state.tcl $(FINAL_NETLIST)

# Withdrawn SRAM shapes in the final netlist
check-withdrawn-final: finish check-withdrawn
	tclsh scripts/check_withdrawn.tcl $(FINAL_NETLIST)

# The whole sign-off run and the project's own checks, from a clean checkout
signoff:
	bash scripts/signoff.sh

# Placed timing at the slow corner and a layout picture
place-timing: place
	SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	REPORT_ODB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc \
	    openroad -no_init -no_splash -exit -threads 4 flow/scripts/report_slack.tcl \
	    | tee build/flow/place_timing.txt

place-image: place
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_SVG=build/flow/place.svg \
	    openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl
	convert build/flow/place.svg -colors 32 build/flow/place.png

# Constraints and taps on the placed design
early: place
	signoff run signoff/fcal_port.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_flow_early

# Floorplan and scan targets
CHECK_FLOORPLAN = CHECK_RESULTS=$(FLOW_RESULTS) \
    CHECK_LIBERTY=$(LIB_HOME)/sky130_fd_sc_hd__ss_100C_1v60.lib \
    CHECK_MACRO_LIBERTY=$(KIT)/$(SRAM).lib \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The met5 setting, and the database before the read data registers are
# placed, must fail before the flow's own settings are judged; $(1) sets the stage.
define check_floorplan_recipe
	@if $(1) CHECK_CONFIG=tests/cases/floorplan_met5.mk $(CHECK_FLOORPLAN) > build/flow/check_floorplan_met5.log; then \
	    echo "check-floorplan: the met5 signal setting passed"; exit 1; \
	fi
	grep "FAIL: signals route up to met4" build/flow/check_floorplan_met5.log
	@echo "check-floorplan: the met5 signal setting failed, as it must"
	@if CHECK_PLACED=3_2_place_iop CHECK_CONFIG=flow/config.mk $(CHECK_FLOORPLAN) > build/flow/check_floorplan_capture.log; then \
	    echo "check-floorplan: the database before capture placement passed"; exit 1; \
	fi
	grep "FAIL: .* read data registers on dout1 pins" build/flow/check_floorplan_capture.log
	@echo "check-floorplan: the database before capture placement failed, as it must"
	$(1) CHECK_CONFIG=flow/config.mk $(CHECK_FLOORPLAN)
endef

check-floorplan: place
	$(call check_floorplan_recipe,)

# Withdrawn SRAM shapes
check-withdrawn: synth
	@if tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_sram.v > build/flow/check_withdrawn_bad.log; then \
	    echo "check-withdrawn: the bad netlist passed"; exit 1; \
	fi
	grep "FAIL, 1 instances of withdrawn shapes" build/flow/check_withdrawn_bad.log
	@echo "check-withdrawn: the bad netlist failed, as it must"
	tclsh scripts/check_withdrawn.tcl $(FLOW_RESULTS)/1_2_yosys.v

# Everything that the flow builds so far, with its checks
all: function bench-long check-withdrawn place early check-floorplan

# Function checks of the RTL and bench
function:
	signoff run signoff/fcal_port.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# Loop initialization runs that stall for one return wait each, 7.5 ms of
# simulated time, outside the sign-off bench, whose runs gate-level simulation
# repeats. The build reads the SRAM model from the kit and the clock gate model
# from tb/kit_cells.sv.
BENCH_LONG = build/bench_long
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

$(BENCH_LONG)/bench: $(BENCH_RTL) $(BENCH_TB) tb/kit_cells.sv design.json
	mkdir -p $(BENCH_LONG)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    -j 4 --Mdir $(BENCH_LONG)/obj --top-module fcal_port_tb -o bench -Irtl -Itb \
	    $(SRAM_MODEL) tb/kit_cells.sv $(BENCH_RTL) $(BENCH_TB) > $(BENCH_LONG)/build.log 2>&1
	cp $(BENCH_LONG)/obj/bench $@

bench-long: $(BENCH_LONG)/bench
	$(BENCH_LONG)/bench +seed=1 +test=init_long +period_ns=12.549 > $(BENCH_LONG)/init_long.log 2>&1 || true
	grep -E "phase:|CHECK FAIL|BENCH" $(BENCH_LONG)/init_long.log
	! grep -q "BENCH FAIL" $(BENCH_LONG)/init_long.log
	grep -qx "BENCH PASS" $(BENCH_LONG)/init_long.log

# Flow through global placement, as CI runs it
GLOBAL_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb

place-global: floorplan
	$(ORFS) $(GLOBAL_PLACED)

early-global: place-global
	signoff run signoff/fcal_port.toml --early $(GLOBAL_PLACED) --out build/signoff_global_early

check-floorplan-global: place-global
	$(call check_floorplan_recipe,CHECK_PLACED=3_3_place_gp)

# Continuous integration
ci:
	bash scripts/ci.sh


# Protocol models, outside CI
include model/model.mk

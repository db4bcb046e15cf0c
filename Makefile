# fcal_port

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk
FLOW_RESULTS = build/flow/results/sky130hd/fcal_port/base
KIT = build/flow/kit
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

.DEFAULT_GOAL := all

LIB_HOME = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIBS = $(LIB_HOME)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/$(SRAM).lib
FAST_LIBS = $(LIB_HOME)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT)/$(SRAM).lib

.PHONY: synth floorplan place early check-floorplan check-withdrawn place-timing place-image \
    all function place-global early-global check-floorplan-global ci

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

# The met5 setting must fail before the flow's own settings are judged; $(1) sets the stage.
define check_floorplan_recipe
	@if $(1) CHECK_CONFIG=tests/cases/floorplan_met5.mk $(CHECK_FLOORPLAN) > build/flow/check_floorplan_met5.log; then \
	    echo "check-floorplan: the met5 signal setting passed"; exit 1; \
	fi
	grep "FAIL: signals route up to met4" build/flow/check_floorplan_met5.log
	@echo "check-floorplan: the met5 signal setting failed, as it must"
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
all: function check-withdrawn place early check-floorplan

# Function checks of the RTL and bench
function:
	signoff run signoff/fcal_port.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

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

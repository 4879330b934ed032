# rfe_slice 900 MHz revision

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ECO_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ECO_DIR)/..)
SLICE_DIR    := $(PROJECT_ROOT)/flow/slice
FLOW_HOME    ?= /opt/orfs/flow
BASE         := $(PROJECT_ROOT)/build/rfe_slice
BUILD        ?= $(PROJECT_ROOT)/build/rfe_slice_900
NUM_CORES    ?= 2
OPENROAD     ?= openroad

# Base settings, read and never rebuilt
DESIGN_CONFIG := $(SLICE_DIR)/config.mk
include $(DESIGN_CONFIG)
include $(SLICE_DIR)/route.mk
SLICE_DONT_USE := $(shell sed -n 's/^SLICE_DONT_USE *:= *//p' $(SLICE_DIR)/Makefile)

# The base constraints read the period from CLK_PERIOD
CLK_PERIOD := 1111
export PROJECT_ROOT FLOW_HOME BUILD NUM_CORES SLICE_DONT_USE CLK_PERIOD

ROUND        := $(ECO_DIR)/rfe_slice_900_round1.tcl
ROUND2       := $(ECO_DIR)/rfe_slice_900_round2.tcl
ECO_SDC      := $(ECO_DIR)/rfe_slice_900.func.sdc
FINAL        := $(BUILD)/final
VIEWS        := $(BUILD)/views
ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/rfe_slice/base

.PHONY: all final views
.DELETE_ON_ERROR:

all: final views
final: $(FINAL)/rfe_slice.odb $(FINAL)/rfe_slice.spef $(FINAL)/rfe_slice.gds
views: $(VIEWS)/rfe_slice.lef $(VIEWS)/rfe_slice_slow.lib $(VIEWS)/rfe_slice_typical.lib $(VIEWS)/rfe_slice_fast.lib \
       $(VIEWS)/rfe_slice.v $(VIEWS)/rfe_slice.spef $(VIEWS)/rfe_slice.sdc $(VIEWS)/rfe_slice.gds

# Start from a copy of the signed-off base
# The base's own Makefile builds it; a missing base stops here rather than being rebuilt.
$(BUILD)/start.odb: $(BASE)/final/rfe_slice.odb
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	cp $< $@

$(BUILD)/start.spef: $(BASE)/final/rfe_slice.spef
	mkdir -p $(BUILD)
	cp $< $@

# Round 1
$(BUILD)/5_2_eco.odb: $(BUILD)/start.odb $(BUILD)/start.spef $(ROUND) $(ECO_SDC)
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(ROUND) 2>&1 | tee $(BUILD)/logs/eco_round1.log

# Fill with the base's own stage script
$(BUILD)/5_3_fill.odb: $(BUILD)/5_2_eco.odb
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(SLICE_DIR)/5_3_fill.tcl 2>&1 | tee $(BUILD)/logs/5_3_fill.log

# Round 2: Vt swaps in place on the filled database, then the final database, netlist and DEF
$(FINAL)/rfe_slice.odb: $(BUILD)/5_3_fill.odb $(ROUND2) $(ECO_SDC)
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(ROUND2) 2>&1 | tee $(BUILD)/logs/eco_round2.log

# Parasitics with the base's own stage script

$(FINAL)/rfe_slice.spef: $(FINAL)/rfe_slice.odb
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(SLICE_DIR)/6_1_extract.tcl 2>&1 | tee $(BUILD)/logs/6_1_extract.log

# Stream out with the flow's KLayout step in a work folder of its own
$(FINAL)/rfe_slice.gds: $(FINAL)/rfe_slice.odb
	mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/rfe_slice/base
	cp $(FINAL)/rfe_slice.def $(ORFS_RESULTS)/6_final.def
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(SLICE_DONT_USE)" do-gds GDS_ALLOW_EMPTY='fakeram_.*' 2>&1 | tee $(BUILD)/logs/6_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

# Hand-off netlist, parasitics and layout
$(VIEWS)/rfe_slice.v: $(FINAL)/rfe_slice.odb
$(VIEWS)/rfe_slice.spef: $(FINAL)/rfe_slice.spef
$(VIEWS)/rfe_slice.gds: $(FINAL)/rfe_slice.gds
$(VIEWS)/rfe_slice.v $(VIEWS)/rfe_slice.spef $(VIEWS)/rfe_slice.gds:
	mkdir -p $(VIEWS)
	cp $(FINAL)/$(notdir $@) $@

# Hand-off constraints in one file, with the period set ahead of the base file
$(VIEWS)/rfe_slice.sdc: $(PROJECT_ROOT)/constraints/rfe_slice.func.sdc $(ECO_SDC)
	mkdir -p $(VIEWS)
	{ echo 'set ::env(CLK_PERIOD) $(CLK_PERIOD)'; cat $^; } > $@

# Timing views and abstract, one corner a session
$(VIEWS)/rfe_slice.lef: $(VIEWS)/rfe_slice_slow.lib
$(VIEWS)/rfe_slice_%.lib: $(FINAL)/rfe_slice.spef $(SLICE_DIR)/6_2_views.tcl $(ECO_DIR)/rfe_slice_900.func.sdc
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* VIEW_EXTRA_SDC=$(ECO_DIR)/rfe_slice_900.func.sdc \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(SLICE_DIR)/6_2_views.tcl \
	  2>&1 | tee $(BUILD)/logs/6_2_views_$*.log

# The top's 900 MHz revision, built after the slice's (make top)
include $(ECO_DIR)/rfe_top_900.mk

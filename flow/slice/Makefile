# rfe_slice flow: ORFS synthesis, then the slice's own stages through detailed placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

SLICE_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_DIR)/../..)
FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= $(PROJECT_ROOT)/build/rfe_slice
NUM_CORES    ?= 8
OPENROAD     ?= openroad

DESIGN_CONFIG := $(SLICE_DIR)/config.mk
include $(DESIGN_CONFIG)

# The platform sets DONT_USE_CELLS itself, so the full list goes on make's command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN. RVT is read only for the neighbour's driver.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
export SLICE_DONT_USE

export PROJECT_ROOT FLOW_HOME BUILD NUM_CORES

ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/rfe_slice/base
ORFS_MAKE    := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ORFS_WORK) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SLICE_DONT_USE)"

SYNTH_NETLIST := $(BUILD)/synth/rfe_slice.v
SDC_FILES     := $(PROJECT_ROOT)/constraints/rfe_slice.func.sdc $(PROJECT_ROOT)/constraints/rfe_slice.shift.sdc
STAGE_COMMON  := $(SLICE_DIR)/setup.tcl $(SLICE_DIR)/config.mk $(SDC_FILES)

STAGES := 2_1_scan 2_2_floorplan 2_3_macros 2_4_pins 2_5_taps 2_6_pdn 3_1_global 3_2_placed

.PHONY: synth floorplan place ci check measure early clean clean-stages
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_6_pdn.odb
place: $(BUILD)/3_2_placed.odb

# Synthesis through ORFS
$(SYNTH_NETLIST): $(SLICE_RTL) $(SLICE_DIR)/synth.tcl $(DESIGN_CONFIG) $(SDC_FILES)
	mkdir -p $(BUILD)/synth $(BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/slice/count_cells.tcl \
	  2>&1 | tee $(BUILD)/logs/1_cells.log

# Own stages, each restartable from its predecessor's database
$(BUILD)/2_1_scan.odb:       $(SYNTH_NETLIST) $(PROJECT_ROOT)/flow/common/scan.tcl
$(BUILD)/2_2_floorplan.odb:  $(BUILD)/2_1_scan.odb
$(BUILD)/2_3_macros.odb:     $(BUILD)/2_2_floorplan.odb
$(BUILD)/2_4_pins.odb:       $(BUILD)/2_3_macros.odb
$(BUILD)/2_5_taps.odb:       $(BUILD)/2_4_pins.odb
$(BUILD)/2_6_pdn.odb:        $(BUILD)/2_5_taps.odb
$(BUILD)/3_1_global.odb:     $(BUILD)/2_6_pdn.odb
$(BUILD)/3_2_placed.odb:     $(BUILD)/3_1_global.odb

$(BUILD)/%.odb: $(SLICE_DIR)/%.tcl $(STAGE_COMMON)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(SLICE_DIR)/$*.tcl 2>&1 | tee $(BUILD)/logs/$*.log

# Floorplan and scan targets, Vt share and utilization of the placed slice, or of another database
CHECK_ODB   ?= $(BUILD)/3_2_placed.odb
MEASURE_ODB ?= $(BUILD)/3_2_placed.odb
export CHECK_ODB MEASURE_ODB

check: $(CHECK_ODB)
	mkdir -p $(BUILD)/logs
	$(OPENROAD) -no_init -exit $(PROJECT_ROOT)/scripts/slice/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/logs/check_floorplan.log

measure: $(MEASURE_ODB)
	mkdir -p $(BUILD)/logs
	$(OPENROAD) -no_init -exit $(PROJECT_ROOT)/scripts/slice/measure.tcl 2>&1 | tee $(BUILD)/logs/measure.log

# Sign-off's early checks on the placed slice, from the project's root
early: $(BUILD)/3_2_placed.odb
	cd $(PROJECT_ROOT) && signoff run signoff/rfe_slice.toml --early $(BUILD)/3_2_placed.odb

# Continuous integration: synthesis through placement, then the checks
ci: place check measure

clean-stages:
	rm -f $(foreach stage,$(STAGES),$(BUILD)/$(stage).odb)

clean:
	rm -rf $(BUILD)

# rfe_top flow: ORFS synthesis, then the top's own floorplan, power grid and placement stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_DIR := $(REPO_DIR)/flow/top
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
BUILD_DIR := $(REPO_DIR)/build/rfe_top
PNR_DIR := $(BUILD_DIR)/pnr
SLICE_VIEWS ?= $(REPO_DIR)/build/rfe_slice/views

SDC_FUNC := $(REPO_DIR)/constraints/rfe_top.func.sdc
RTL := $(wildcard $(REPO_DIR)/rtl/common/*.sv $(REPO_DIR)/rtl/top/*.sv)
SLICE_FILES := $(SLICE_VIEWS)/rfe_slice.lef $(SLICE_VIEWS)/rfe_slice_slow.lib

# The platform overwrites DONT_USE_CELLS unless it is given here
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(NUM_CORES) SLICE_VIEWS=$(SLICE_VIEWS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/rfe_top/base

STAGE_ENV := FLOW_HOME=$(FLOW_HOME) SLICE_VIEWS=$(SLICE_VIEWS) SDC_FUNC=$(SDC_FUNC) PNR_DIR=$(PNR_DIR)
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

SYNTH_NETLIST := $(BUILD_DIR)/synth/rfe_top.v
FLOORPLAN_DB := $(PNR_DIR)/2_1_floorplan.odb
PDN_DB := $(PNR_DIR)/2_2_pdn.odb
PLACE_DB := $(PNR_DIR)/3_place.odb

.PHONY: synth floorplan place check measure ci clean
.DELETE_ON_ERROR:
synth: $(SYNTH_NETLIST)
floorplan: $(PDN_DB)
place: $(PLACE_DB)

$(SLICE_FILES):
	@echo "error: $@ is missing; build the slice abstract first (flow/slice) or set SLICE_VIEWS" >&2
	@exit 1

# Input stamps
# A stage is redone when the content of its inputs changes, not their dates, so a build folder
# that outlives a fresh checkout stays valid. Each stamp holds the hash of its inputs, the stamp
# of the stage before included, and is rewritten only when that hash changes.
STAMPS := $(BUILD_DIR)/stamps
.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@cat $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $* changed"; fi

# Synthesize with ORFS and keep the netlist where sign-off reads it
INPUTS_synth := $(RTL) $(SDC_FUNC) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(SLICE_FILES)
$(STAMPS)/synth.sha: $(SLICE_FILES)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) synth
	mkdir -p $(dir $@)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/asap7/rfe_top/base/synth_stat.txt $(dir $@)
	python3 $(REPO_DIR)/scripts/top/count_cells.py $(dir $@)synth_stat.txt

INPUTS_floorplan := $(STAMPS)/synth.sha $(REPO_DIR)/flow/common/scan.tcl $(FLOW_DIR)/floorplan.tcl \
                    $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/tech.tcl $(SDC_FUNC)
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha | $(SYNTH_NETLIST)
	mkdir -p $(PNR_DIR)
	$(STAGE_ENV) NETLIST=$(SYNTH_NETLIST) $(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(PNR_DIR)/2_1_floorplan.log

INPUTS_pdn := $(STAMPS)/floorplan.sha $(FLOW_DIR)/pdn.tcl
$(STAMPS)/pdn.sha: $(STAMPS)/floorplan.sha
$(PDN_DB): $(STAMPS)/pdn.sha | $(FLOORPLAN_DB)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(PNR_DIR)/2_2_pdn.log

INPUTS_place := $(STAMPS)/pdn.sha $(FLOW_DIR)/place.tcl $(FLOW_DIR)/pins.tcl $(SDC_FUNC)
$(STAMPS)/place.sha: $(STAMPS)/pdn.sha
$(PLACE_DB): $(STAMPS)/place.sha | $(PDN_DB)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(PNR_DIR)/3_place.log

# Hold the placed top and these settings to the floorplan targets
check: $(PLACE_DB)
	$(STAGE_ENV) PLACED_DB=$(PLACE_DB) $(OPENROAD) $(REPO_DIR)/scripts/top/check_floorplan.tcl

# Measure utilization, channels and the keep-out for the README
measure: $(PLACE_DB)
	$(STAGE_ENV) PLACED_DB=$(PLACE_DB) $(OPENROAD) $(REPO_DIR)/scripts/top/measure_floorplan.tcl

ci: check
	cd $(REPO_DIR) && signoff run signoff/rfe_top.toml --early $(PLACE_DB)

# Make the slice abstract from its placed database, for use before the slice flow writes its views.
# Each corner is written in a session of its own, from the slice SDC without set_driving_cell.
SLICE_DB ?= $(REPO_DIR)/build/rfe_slice/3_2_placed.odb
# 1 for a slice database after its clock tree (4_1_cts and later)
SLICE_CLOCK_BUILT ?= 0
OWN_SLICE_VIEWS := $(BUILD_DIR)/slice_views
.PHONY: slice-abstract
slice-abstract: $(SLICE_DB)
	mkdir -p $(OWN_SLICE_VIEWS)
	for corner in slow typical fast; do \
	  FLOW_HOME=$(FLOW_HOME) SLICE_DB=$(SLICE_DB) SLICE_CORNER=$$corner OUT_DIR=$(OWN_SLICE_VIEWS) \
	    SLICE_CLOCK_BUILT=$(SLICE_CLOCK_BUILT) \
	    SLICE_SDC=$(REPO_DIR)/constraints/rfe_slice.func.sdc \
	    $(OPENROAD) $(FLOW_DIR)/slice_abstract.tcl 2>&1 | tee $(OWN_SLICE_VIEWS)/$$corner.log || exit 1; \
	done
	@echo "Run the top with SLICE_VIEWS=$(OWN_SLICE_VIEWS)"

# Scan chains, clock tree, routing and fill; both corners from the tree on
SDC_SHIFT := $(REPO_DIR)/constraints/rfe_top.shift.sdc
FINAL_DIR := $(BUILD_DIR)/final
SLICE_GDS ?= $(REPO_DIR)/build/rfe_slice/final/rfe_slice.gds
ROUTE_ENV := $(STAGE_ENV) TOP_CORNERS=1 SDC_SHIFT=$(SDC_SHIFT) FINAL_DIR=$(FINAL_DIR)
ROUTE_STAGES := 4_1_cts 4_2_repair 4_3_shift_hold 5_1_groute 5_2_droute 5_2_eco 5_3_fill

.PHONY: route final
route: $(PNR_DIR)/5_2_droute.odb
final: $(FINAL_DIR)/rfe_top.gds $(FINAL_DIR)/rfe_top.spef

INPUTS_3_3_chains := $(STAMPS)/place.sha $(FLOW_DIR)/3_3_chains.tcl $(REPO_DIR)/flow/common/chains.tcl
$(STAMPS)/3_3_chains.sha: $(STAMPS)/place.sha
$(PNR_DIR)/3_3_chains.odb: $(STAMPS)/3_3_chains.sha | $(PLACE_DB)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/3_3_chains.tcl 2>&1 | tee $(PNR_DIR)/3_3_chains.log

# $(call route_stage,STAGE,PREVIOUS STAGE)
define route_stage
INPUTS_$(1) := $(STAMPS)/$(2).sha $(FLOW_DIR)/$(1).tcl $(FLOW_DIR)/tech.tcl $(SDC_FUNC) $(SLICE_FILES) $(EXTRA_$(1))
$(STAMPS)/$(1).sha: $(STAMPS)/$(2).sha
$(PNR_DIR)/$(1).odb: $(STAMPS)/$(1).sha | $(PNR_DIR)/$(2).odb
endef
# Settings of the routing stages given on make's command line, kept in a file of their own so that
# a change of them redoes the stages: DROUTE_END_ITER=N ends each detailed route after pass N (0 is
# the first), violations left in; DROUTE_BASE_END_ITER=N ends the route before the ECO stage
# alone, whose wires that stage reads for their parasitics and then routes again; TOP_ECO=skip
# passes the routed database through the ECO stage unchanged, for a first layout
DROUTE_END_ITER ?=
DROUTE_BASE_END_ITER ?=
TOP_ECO ?=
export DROUTE_END_ITER DROUTE_BASE_END_ITER TOP_ECO
ROUTE_SETTINGS := $(STAMPS)/route_settings.txt
$(ROUTE_SETTINGS): FORCE
	@mkdir -p $(STAMPS)
	@echo "DROUTE_END_ITER=$(DROUTE_END_ITER) DROUTE_BASE_END_ITER=$(DROUTE_BASE_END_ITER) TOP_ECO=$(TOP_ECO)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(STAMPS)/5_2_droute.sha $(STAMPS)/5_2_eco.sha: $(ROUTE_SETTINGS)

EXTRA_4_1_cts := $(wildcard $(FLOW_DIR)/clock_tree.tcl)
EXTRA_5_2_droute := $(ROUTE_SETTINGS)
EXTRA_4_3_shift_hold := $(SDC_SHIFT)
EXTRA_5_1_groute := $(REPO_DIR)/flow/common/eco.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_balance.tcl \
                    $(FLOW_DIR)/routing.tcl
EXTRA_5_2_eco := $(SDC_SHIFT) $(REPO_DIR)/flow/common/eco.tcl $(FLOW_DIR)/5_2_eco_extract.tcl \
                 $(FLOW_DIR)/5_2_eco_report.tcl $(ROUTE_SETTINGS) \
                 $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/routing.tcl
$(eval $(call route_stage,4_1_cts,3_3_chains))
$(eval $(call route_stage,4_2_repair,4_1_cts))
$(eval $(call route_stage,4_3_shift_hold,4_2_repair))
$(eval $(call route_stage,5_1_groute,4_3_shift_hold))
$(eval $(call route_stage,5_2_droute,5_1_groute))
$(eval $(call route_stage,5_2_eco,5_2_droute))
$(eval $(call route_stage,5_3_fill,5_2_eco))

$(foreach stage,$(ROUTE_STAGES),$(PNR_DIR)/$(stage).odb): $(PNR_DIR)/%.odb:
	$(ROUTE_ENV) $(OPENROAD) $(FLOW_DIR)/$*.tcl 2>&1 | tee $(PNR_DIR)/$*.log

$(FINAL_DIR)/rfe_top.odb $(FINAL_DIR)/rfe_top.def: $(PNR_DIR)/5_3_fill.odb
	test -f $@ && touch $@

INPUTS_extract := $(STAMPS)/5_3_fill.sha $(FLOW_DIR)/6_1_extract.tcl
$(STAMPS)/extract.sha: $(STAMPS)/5_3_fill.sha
$(FINAL_DIR)/rfe_top.spef: $(STAMPS)/extract.sha | $(FINAL_DIR)/rfe_top.odb
	$(ROUTE_ENV) $(OPENROAD) $(FLOW_DIR)/6_1_extract.tcl 2>&1 | tee $(PNR_DIR)/6_1_extract.log

# Stream out with the flow's KLayout step, merging the slice's layout
INPUTS_gds := $(STAMPS)/5_3_fill.sha $(SLICE_GDS)
$(STAMPS)/gds.sha: $(STAMPS)/5_3_fill.sha
$(FINAL_DIR)/rfe_top.gds: $(STAMPS)/gds.sha | $(FINAL_DIR)/rfe_top.def
	mkdir -p $(ORFS_RESULTS) $(BUILD_DIR)/orfs/logs/asap7/rfe_top/base
	cp $(FINAL_DIR)/rfe_top.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds ADDITIONAL_GDS=$(SLICE_GDS) GDS_ALLOW_EMPTY='fakeram_.*' 2>&1 | tee $(PNR_DIR)/6_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

clean:
	rm -rf $(BUILD_DIR)/orfs $(BUILD_DIR)/synth $(PNR_DIR) $(FINAL_DIR)

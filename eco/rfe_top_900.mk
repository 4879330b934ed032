# rfe_top 900 MHz revision

TOP_FLOW         := $(PROJECT_ROOT)/flow/top
TOP_BASE         := $(PROJECT_ROOT)/build/rfe_top/final
TOP_BUILD        := $(PROJECT_ROOT)/build/rfe_top_900
TOP_FINAL        := $(TOP_BUILD)/final
TOP_ROUND        := $(ECO_DIR)/rfe_top_900_round1.tcl
TOP_ECO_SDC      := $(ECO_DIR)/rfe_top_900.func.sdc
TOP_ORFS_WORK    := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/asap7/rfe_top/base
TOP_DONT_USE     := $(shell sed -n 's/^DONT_USE_CELLS *:= *//p' $(TOP_FLOW)/Makefile)

# ECO_ROUTE=all routes the whole top again from its global routes instead of the changed nets
ECO_ROUTE       ?= changed
DROUTE_END_ITER ?=

# Settings of the top's stage scripts, with the slice revision's views in place of the base's
TOP_ENV := FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) SLICE_VIEWS=$(VIEWS) TOP_CORNERS=1 \
           PNR_DIR=$(TOP_BUILD) FINAL_DIR=$(TOP_FINAL) CLK_PERIOD_PS=1111 \
           ECO_ROUTE=$(ECO_ROUTE) DROUTE_END_ITER=$(DROUTE_END_ITER)

.PHONY: top
top: $(TOP_FINAL)/rfe_top.odb $(TOP_FINAL)/rfe_top.v $(TOP_FINAL)/rfe_top.spef $(TOP_FINAL)/rfe_top.gds \
     $(TOP_BUILD)/logs/eco_round1_func.log $(TOP_BUILD)/logs/eco_round1_shift.log

# Start from a copy of the base top
# Its own Makefile builds it; a missing base stops here rather than being rebuilt.
$(TOP_BUILD)/start.odb: $(TOP_BASE)/rfe_top.odb
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cp $< $@

$(TOP_BUILD)/start.spef: $(TOP_BASE)/rfe_top.spef
	mkdir -p $(TOP_BUILD)
	cp $< $@

# Round 1, timed with the slice revision's views
$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/start.odb $(TOP_BUILD)/start.spef $(TOP_ROUND) $(TOP_ECO_SDC) $(TOP_FLOW)/routing.tcl \
                          $(VIEWS)/rfe_slice_slow.lib $(VIEWS)/rfe_slice_fast.lib
	$(TOP_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(TOP_ROUND) 2>&1 | tee $(TOP_BUILD)/logs/eco_round1.log

# Closing figures of the round, one mode a session
$(TOP_BUILD)/logs/eco_round1_%.log: $(TOP_BUILD)/5_2_eco.odb $(ECO_DIR)/rfe_top_900_report.tcl
	$(TOP_ENV) REPORT_MODE=$* $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(ECO_DIR)/rfe_top_900_report.tcl \
	  2>&1 | tee $@.tmp
	mv $@.tmp $@

# Fill, final database, netlist and parasitics with the base's own stage scripts
$(TOP_FINAL)/rfe_top.odb: $(TOP_BUILD)/5_2_eco.odb
	$(TOP_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(TOP_FLOW)/5_3_fill.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_3_fill.log

$(TOP_FINAL)/rfe_top.def $(TOP_FINAL)/rfe_top.v: $(TOP_FINAL)/rfe_top.odb
	test -f $@ && touch $@

$(TOP_FINAL)/rfe_top.spef: $(TOP_FINAL)/rfe_top.odb
	$(TOP_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(TOP_FLOW)/6_1_extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_1_extract.log

# Stream out with the flow's KLayout step, merging the slice revision's layout
$(TOP_FINAL)/rfe_top.gds: $(TOP_FINAL)/rfe_top.def $(FINAL)/rfe_slice.gds
	mkdir -p $(TOP_ORFS_RESULTS) $(TOP_ORFS_WORK)/logs/asap7/rfe_top/base
	cp $(TOP_FINAL)/rfe_top.def $(TOP_ORFS_RESULTS)/6_final.def
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  SLICE_VIEWS=$(VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds ADDITIONAL_GDS=$(FINAL)/rfe_slice.gds \
	  GDS_ALLOW_EMPTY='fakeram_.*' 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log
	cp $(TOP_ORFS_RESULTS)/6_final.gds $@

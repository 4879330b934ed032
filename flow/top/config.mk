# rfe_top synthesis settings for OpenROAD-flow-scripts

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SLICE_VIEWS ?= $(REPO_DIR)/build/rfe_slice/views

export PLATFORM = asap7
export DESIGN_NAME = rfe_top
export DESIGN_NICKNAME = rfe_top

# Read the top's RTL; rfe_slice stands as a black box from its Liberty view
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export SDC_FILE = $(REPO_DIR)/constraints/rfe_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rfe_slice

# Map to LVT first, with SLVT available
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Keep RVT cells for the SDC's port driver and the clock gates
RVT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ADDITIONAL_LIBS = $(RVT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(RVT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                         $(SLICE_VIEWS)/rfe_slice_slow.lib
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(SLICE_VIEWS)/rfe_slice.lef

# Infer clock gates and map flip-flops in the flow's own script
export SYNTH_SCRIPT = $(REPO_DIR)/flow/top/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# rfe_slice global placement

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
load_stage 2_6_pdn
read_slice_sdc $func_sdc
set_slice_dont_use
set_slice_parasitics
check_memories_legal
check_supplies
check_constrained

# Place, driven by timing at the slow corner where the flow asks for it
set drive [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) {*}$drive

# Repair slew, capacitance and fanout on the placed wires
repair_slice_design

report_slice_timing 3_1_global
save_stage 3_1_global

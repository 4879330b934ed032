# rfe_slice detailed placement and timing repair

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
load_stage 3_1_global
read_slice_sdc $func_sdc
set_slice_dont_use
set_slice_parasitics

# Legalize, repair setup at the slow corner, legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring

# Fail on an illegal placement, an unconstrained endpoint or a loose supply
check_placement -verbose
check_memories_legal
check_constrained
global_connect
check_supplies

estimate_parasitics -placement
report_slice_timing 3_2_placed
save_stage 3_2_placed

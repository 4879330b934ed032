# rfe_top timing repair after the clock tree

source [file join [file dirname [info script]] tech.tcl]
read_db $::env(PNR_DIR)/4_1_cts.odb

# Read the constraints with the tree built, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner, then hold at both corners with a margin for routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
write_db $::env(PNR_DIR)/4_2_repair.odb

# rfe_top repair of the shift paths

# The functional constraints hold scan_en at 0 and leave every SI pin untimed. The shift mode's
# constraints time the chains, and hold on them does not depend on the period.
source [file join [file dirname [info script]] tech.tcl]
read_db $::env(PNR_DIR)/4_2_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the chains' ends. A chain leaves its last slice from a lockup latch that opens
# at the falling edge, so the wire to its scan_out port has under half of the shift period less
# the port's budget: the north row's chains missed by up to 298 ps on run top-route-16's routes,
# their ports being on the south edge.
repair_timing -setup -setup_margin 20
report_checks -path_delay max -group_path_count 3 -digits 1
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
write_db $::env(PNR_DIR)/4_3_shift_hold.odb

# rfe_top placement

source [file join [file dirname [info script]] tech.tcl]
read_db $::env(PNR_DIR)/2_2_pdn.odb
read_sdc $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells

# Place the logic roughly without the pins, then place the pins near their logic
global_placement -skip_io -skip_nesterov_place
source [file join [file dirname [info script]] pins.tcl]

# Place with timing, buffering ports so that every switching port has a driver of its own.
# The logic fills a few percent of the rows, so the density penalty starts high to save some
# hundred idle iterations. Routability mode is left off because it only inflates cells, and the
# congestion of the strips comes from their buses.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_placement -timing_driven -density 0.60 -init_density_penalty 0.5 -bin_grid_count 512 -overflow 0.05
write_db $::env(PNR_DIR)/3_1_global.odb

# Repair slew, capacitance and fanout, then legalize. Global placement leaves a few cells over
# the slices, and legalizing moves them up to half a slice away, so repair the wires again.
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement

# Repair setup on the worst fifth of the failing endpoints
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 20 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner, with the slice's Liberty view
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_design_area
write_db $::env(PNR_DIR)/3_place.odb

# rfe_top timing ECO on the routed database
#
# Extracts the routed wires, repairs what the estimates missed (setup and hold in the functional
# mode, hold in the shift mode), legalizes only the new and resized cells, takes the wires off
# the nets that changed, and routes them again in detail.

source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
read_db $::env(PNR_DIR)/5_2_droute.odb
set ::clock_tree_built 1
set_layers
set_dont_use $dont_use_cells

# As in 5_1_groute.tcl: M8 in the global router's range at zero capacity, so that M7 stays
# open over the slices
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0

define_process_corner -ext_model_index 0 X
# extract_parasitics alone leaves the timer on the earlier estimates: read its SPEF back
proc extract_routed {} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(PNR_DIR)/5_2_eco.spef
    read_spef $::env(PNR_DIR)/5_2_eco.spef
}
proc report_stage {stage} {
    puts [format "TIMING %s wns_ps %.2f tns_ps %.2f hold_ps %.2f" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

read_sdc $::env(SDC_FUNC)
extract_routed
report_stage 5_2_eco_before

set snapshot [eco_snapshot]
global_route -start_incremental
# The resizer estimates the nets that it changes from the global routes; every other net keeps
# its extracted parasitics
estimate_parasitics -global_routing
extract_routed

# Ports that reach anything but a single buffer get a buffer of their own. The detailed placer's
# grid must stand first (insert_buffer crashed without it on the routed slice, SIGFPE in
# Opendp::pointOffMacro): check_placement builds it and moves nothing.
check_placement -verbose
eco_buffer_ports BUFx4_ASAP7_75t_L

# Functional mode: setup at the slow corner, then hold at both
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin 10

# Shift mode: hold on the chains
read_sdc $::env(SDC_SHIFT)
report_stage 5_2_eco_shift_before
repair_timing -hold -hold_margin 10

# Legalize the new and resized cells only
set locked [eco_lock_old $snapshot]
detailed_placement
eco_unlock $locked
check_placement -verbose
eco_destroy_changed_wires $snapshot
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/5_2_eco_congestion.rpt
global_connect

# Take the wires off every signal net and route the top again from its global routes
# Routed again over its own wires, the slice gave the router 2.47 million violations in its first
# pass (run slice_route_r7).
eco_destroy_all_wires

set_routing_layers -signal M2-M7
detailed_route \
    -output_drc $::env(PNR_DIR)/5_2_eco_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1
if {![design_is_routed]} {
    error "the top has unrouted nets after the ECO"
}

# Write the database before extracting: extract_parasitics drops the router's patches (19,447
# M2 minimum-area violations on the slice, run slice_route_r7)
write_db $::env(PNR_DIR)/5_2_eco.odb

extract_routed
report_stage 5_2_eco_shift
read_sdc $::env(SDC_FUNC)
extract_routed
report_stage 5_2_eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5

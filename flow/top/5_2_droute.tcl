# rfe_top detailed route

source [file join [file dirname [info script]] tech.tcl]
read_db $::env(PNR_DIR)/5_1_groute.odb
if {![grt::have_routes]} {
    error "the database has no global routes"
}

# Take the tree's non-default rules off before routing
# On the slice, the tree's double spacing on 1,197 clock nets made the router's first pass more
# than twice as slow (run slice_route_r7). The global routes, made with the rules, stay.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Non-default rule taken off $ndr_nets clock nets"

# Write the database after every pass (drt_iterN.odb), so that a run stopped between passes
# leaves its last routing. DROUTE_END_ITER ends the router after that pass (0 is the first),
# with its violations left in.
set snapshots $::env(PNR_DIR)/droute_snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
set end_iter 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set end_iter $::env(DROUTE_END_ITER)
}

set_routing_layers -signal M2-M7
detailed_route \
    -output_drc $::env(PNR_DIR)/5_2_route_drc.rpt \
    -droute_end_iter $end_iter \
    -or_seed 1 \
    -drc_report_iter_step 5 \
    -verbose 1

if {![design_is_routed]} {
    error "the top has unrouted nets"
}
write_db $::env(PNR_DIR)/5_2_droute.odb

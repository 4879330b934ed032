# rfe_slice detailed route

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
load_stage 5_1_groute
if {![grt::have_routes]} {
    error "the database has no global routes"
}

# Take the tree's non-default rules off before routing
# The tree builder gives double spacing to the upper half of every branch, which with 585 clock
# gates came to 1,197 nets. With them, the router's first pass took 56 minutes on 12 threads and
# left 19,019 violations (run slice_route_r6). Without them it reached 70% of that pass in 12
# minutes with fewer violations at each step. The global routes, made with the rules, stay.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Non-default rule taken off $ndr_nets clock nets"

# Write the database after every pass of the router, so that a run stopped between passes
# leaves its last routing (the router writes nothing else until it ends). The first three passes
# of run slice_route_r6 took about an hour each on 12 threads.
set snapshots $build/droute_snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1

# Route with a fixed seed, so that runs at one thread count repeat. DROUTE_END_ITER stops the
# router after that pass (0 is the first), with its violations left in: the database then
# equals the snapshot of that pass.
set end_iter $::env(ROUTE_ITERATIONS)
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set end_iter $::env(DROUTE_END_ITER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -output_maze $build/reports/5_2_maze.log \
    -droute_end_iter $end_iter \
    -or_seed 1 \
    -drc_report_iter_step 5 \
    -verbose 1

# Fail on an open net
if {![design_is_routed]} {
    error "the slice has unrouted nets"
}
save_stage 5_2_droute

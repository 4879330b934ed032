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
# DROUTE_BASE_END_ITER ends this route alone, for a top whose ECO stage routes every net again:
# that stage reads only the wires' parasitics from it. In run top-route-21 the first pass took
# 30 minutes, the second 33, and passes 3 to 11 another 21.
if {[info exists ::env(DROUTE_BASE_END_ITER)] && $::env(DROUTE_BASE_END_ITER) ne ""} {
    set end_iter $::env(DROUTE_BASE_END_ITER)
}
puts "Detailed routing ends after pass [expr {$end_iter + 1}] at the latest"

# Global routing ran up to M8 with M8's capacity taken away (see 5_1_groute.tcl), and still left
# guides on M8 at some ports on M7: detailed routing stopped on the first of them (DRT-0155, net
# rel1_data[80], run top-route-10). Put each guide above M7 on M7, with the same box.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer M7]
set moved 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] <= [$top_layer getRoutingLevel]} {
            continue
        }
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL" && [$via_layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            set via_layer $top_layer
        }
        set copy [odb::dbGuide_create $net $top_layer $via_layer [$guide getBox] [$guide isCongested]]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        odb::dbGuide_destroy $guide
        incr moved
    }
}
puts "Guides above M7 put on M7: $moved"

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

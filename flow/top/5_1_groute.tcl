# rfe_top global route and repair

source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] routing.tcl]
read_db $::env(PNR_DIR)/4_3_shift_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells

# Global routing takes a layer as blocked over a hardened block when the layer below is
# obstructed there and no layer above is in range. With M7 as its top layer it gave M7 no
# capacity over the slices (4.62 million tracks against 7.00 million with M8 in range), so
# every wire between the two strips ran over the slices on M3, where the slices' obstruction
# leaves nothing (run top-route-2). Route globally up to M8 with M8's capacity taken away:
# no guide uses M8, and detailed routing keeps to M2-M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0

# Keep the long horizontal wires off M2 (46 ohm/um, against 20 on M4 and 12 on M6). The strips
# were sized for their buses on M4 and M6 (see the plan's floorplan), so M2 keeps half its tracks
# for the cells' own connections. M3 keeps the stock reduction: in run top-route-9, 859 nets ran
# up the routing column's foot beside the keep-out, where M3, M5 and M7 give about 900 tracks.
set_global_routing_layer_adjustment M2 0.5

set_top_routing_regions

# Buffer scan_en. The functional constraints hold it at 0, and repair skips a net under case
# analysis, so it left scan_en driving all 14,696 scan enables and clock gate test enables of the
# top from one port (run top-route-2). Lift the case analysis for this repair only: scan_en has no
# timing requirement in either mode, only the electrical limits.
# buffer_ports skipped both scan ports that the chains drive or end on a gate: give scan_en and
# the pclk chain's scan_out a buffer of their own at the port first.
proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + 2000), [$core yMax] - 2000)}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer \
    -location [port_location scan_en]
insert_buffer -net [[[[ord::get_db_block] findBTerm {scan_out[16]}] getNet] getName] \
    -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_out_16_port_buffer -location [port_location {scan_out[16]}]
with_scan_free {
    estimate_parasitics -placement
    repair_design -max_wire_length 150
}
detailed_placement
check_placement -verbose

# Take the tree's non-default rules off the clock nets
# With double spacing on the upper levels of the 2,731 clock nets, global routing still had
# overflow after 49 extra iterations, then dropped the rule of one clock net (GRT-0273) and
# started 50 more (run top-route-7). Detailed routing drops the rules anyway.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Non-default rule taken off $ndr_nets clock nets"

# Route globally and report congestion. With the release merge by column, 30 extra iterations
# took the overflow down to 68 tracks and the stage then stopped (GRT-0116, run top-route-5).
# Extra iterations took 2 to 3 minutes each beside the slice's routing, 25 of them 75 minutes
# (run top-route-8, stopped there), so the router gets 10, and what overflow is left is
# reported and goes on to detailed routing, which sign-off's routing check judges.
pin_access
# Resistance-aware layer assignment puts the nets of the worst paths on the upper layers. Run
# top-route-9's database, routed again with it and nothing else changed, read setup -304.2 ps in
# place of -842.9 ps, with about the same overflow (1,204 tracks against 1,131). With every net
# taken as critical, run top-route-16's database read -320.4 ps in place of -410.0 ps.
proc route_globally {report} {
    global_route -congestion_iterations 10 -allow_congestion -resistance_aware -critical_nets_percentage 100 \
        -congestion_report_file $report -verbose
}
proc report_stage {stage} {
    puts [format "TIMING %s wns_ps %.2f tns_ps %.2f hold_ps %.2f" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
route_globally $::env(PNR_DIR)/5_1_congestion_first.rpt
# With the corners slow and fast that tech.tcl defines when TOP_CORNERS is set,
# estimate_parasitics writes one file a corner, named with the corner after the given root
set groute_spef $::env(PNR_DIR)/5_1_groute_first.spef
if {[info exists ::env(TOP_CORNERS)]} {
    set groute_spefs {}
    foreach name {slow fast} {
        lappend groute_spefs $name [file rootname $groute_spef]_$name.spef
    }
} else {
    set groute_spefs [list "" $groute_spef]
}
foreach {name file} $groute_spefs {
    file delete $file
}
estimate_parasitics -global_routing -spef_file $groute_spef
write_db $::env(PNR_DIR)/5_1_groute_first.odb
proc read_groute_spefs {} {
    global groute_spefs
    foreach {name file} $groute_spefs {
        if {![file exists $file]} {
            error "estimate_parasitics wrote no $file"
        }
        if {$name eq ""} {
            read_spef $file
        } else {
            read_spef -corner $name $file
        }
    }
}
report_stage 5_1_groute_first
report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1 -format full_clock_expanded
report_design_area

# Repair on the global routes, before detailed routing
# Run top-route-17 read -0.02 ps after the tree on its estimates and -478.7 ps on its global
# routes, with the capturing clock branches 115 to 161 ps before the launching ones: the routed
# clock wires move the branches apart, and the long lanes are slower than estimated. Its ECO
# stage on routed wires balanced the branches and repaired to -45.7 ps, but then had to route the
# whole top again in detail. Here the same repairs run on the global routes, so that detailed
# routing routes the repaired netlist once and the ECO stage is left with the remainder.
# repair_design on parasitics from the global routes, each change routed again incrementally,
# had not ended its first pass after 30 minutes (runs top-route-8 and top-route-9). So the
# global routes' parasitics are written out and read back: every net keeps them, and only the
# nets that a repair changes are estimated from placement, as in the ECO stage. The changed
# cells are legalized with the others locked, and the top is then routed globally again.
set snapshot [eco_snapshot]
estimate_parasitics -placement
read_groute_spefs
report_stage 5_1_groute_read
check_placement -verbose
balance_clock_branches BUFx2_ASAP7_75t_L 19.5
report_stage 5_1_groute_clock
with_scan_free {
    repair_design -slew_margin 10 -cap_margin 10
}
# The scan flip-flops may be sized up here, as in the ECO stage: placement and the tree keep them
# at SDFHx1, which took 137 ps from the clock to drive the pin registers' long wires at global
# routing (run top-route-15). A 20 ps margin is kept for the detailed routes.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_L */SDFHx3_ASAP7_75t_L */SDFHx4_ASAP7_75t_L
    */SDFHx1_ASAP7_75t_SL */SDFHx2_ASAP7_75t_SL */SDFHx3_ASAP7_75t_SL */SDFHx4_ASAP7_75t_SL}]
repair_timing -setup -setup_margin 20 -repair_tns 30 -sequence "sizeup,swap,buffer,vt_swap"
report_stage 5_1_groute_setup
repair_timing -hold -hold_margin 15
report_stage 5_1_groute_hold
# Shift-mode hold is left to the ECO stage: the shift constraints read over the functional ones
# in one session keep the functional port delays (see the ECO stage), and the second global route
# below is timed in the functional mode.
set locked [eco_lock_old $snapshot]
detailed_placement
eco_unlock $locked
check_placement -verbose
lassign $snapshot snapshot_insts
set new_insts 0
set changed_insts 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot_insts $name]} {
        incr new_insts
    } elseif {[lindex [dict get $snapshot_insts $name] 1] ne [[$inst getMaster] getName]
              || [lindex [dict get $snapshot_insts $name] 0] ne [$inst getLocation]} {
        incr changed_insts
    }
}
puts "GROUTE repair: $new_insts new, $changed_insts moved or resized instances"

# Route the repaired top globally again, whole, as the first time
route_globally $::env(PNR_DIR)/5_1_congestion.rpt

# Split the nets whose global routes turn inside a slice (routing.tcl) and route their parts
set crossings [slice_crossing_nets 2.0]
report_slice_crossings 5_1_groute $crossings
if {[llength $crossings]} {
    global_route -start_incremental -allow_congestion
    set snapshot [eco_snapshot]
    split_slice_crossings $crossings BUFx12f_ASAP7_75t_L
    set locked [eco_lock_old $snapshot]
    detailed_placement
    eco_unlock $locked
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    report_slice_crossings 5_1_groute_split [slice_crossing_nets 2.0]
}
estimate_parasitics -global_routing
report_stage 5_1_groute
report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area

check_placement -verbose
global_connect
write_db $::env(PNR_DIR)/5_1_groute.odb

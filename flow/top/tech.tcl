# rfe_top libraries and layers

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slice_views $::env(SLICE_VIEWS)

source $platform_dir/liberty_suppressions.tcl

# Read one corner's cells: LVT and SLVT for logic, RVT for the port driver and clock gate
set lib_dir $platform_dir/lib/NLDM
proc read_corner_libraries {process args} {
    global lib_dir slice_views
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty {*}$args $lib_dir/asap7sc7p5t_[format $group $vt $process]
        }
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
    set view [dict get {SS slow TT typical FF fast} $process]
    read_liberty {*}$args $slice_views/rfe_slice_$view.lib
}

# Place at the slow corner alone; from the clock tree on, hold is repaired at the fast corner too
if {[info exists ::env(TOP_CORNERS)]} {
    define_corners slow fast
    read_corner_libraries SS -corner slow
    read_corner_libraries FF -corner fast
} else {
    read_corner_libraries SS
}

# Keep synthesis' exclusions for the resizer; RVT cells stay for the port driver and clock gates alone
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Read the physical views when the stage starts from a netlist
proc read_physical_views {} {
    global platform_dir slice_views
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {L SL R} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $slice_views/rfe_slice.lef
}

# Set wire parasitics and layers
proc set_layers {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # Give the power mesh layers the extraction rules' resistance, which the platform leaves out
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Estimate wires with the layers that the global router gives them. On run top-route-16's
    # global routes, the nets longer than 100 um ran 12% on M2, 21% on M3 and 67% on M4 to M7,
    # about 25 ohm/um over their length, against the 16 of an M4 to M7 estimate: the worst lane
    # read 672 ps of data at placement and 1,345 ps at global route. M2 to M7 averaged gives 24.
    # The clock nets' guides on M4 to M7 lay 62% on M6 and M7 (15 ohm/um over the four), against
    # 19 for an M5 estimate, and the worst path's capturing branch arrived 193 ps earlier there.
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
    set_wire_rc -clock -layers {M4 M5 M6 M7}

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# Run a repair with the scan nets free. The functional constraints hold scan_en and the slices'
# scan_out pins at 0, and repair skips a net under case analysis: the links between the slices'
# chains and the wires into the AND gates at the top's scan_out ports were left unbuffered, up to
# 3.41 ns of slew at sign-off (run top-route-14). These nets have no timing requirement in the
# functional mode, only the electrical limits.
proc with_scan_free {body} {
    set held [get_pins {u_slice_*/scan_out[*]}]
    if {[llength $held] != 64} {
        error "expected 64 slice scan_out pins, found [llength $held]"
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis $held
    uplevel 1 $body
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $held
}

# Global routing adjustments of the top's own floorplan, for the first global route and for the
# ECO stage's incremental one
proc set_top_routing_adjustments {} {
    # The channels between slices carry power straps only, as the plan's floorplan says: no signal
    # runs up a channel, and the release words go north on M7 over their own slices. On the routes of
    # run top-route-9 a south slice's release bit ran 480 um up the channel between u_slice_1 and
    # u_slice_2 on M3 (36 ohm/um, against 12.5 on M7), which took 1.15 ns on one net: setup read
    # -842.9 ps there, against +15.0 ps at placement.
    set block [ord::get_db_block]
    set slice_boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
        expr {[$inst isBlock] ? [list [ord::dbu_to_microns [[$inst getBBox] xMin]] \
            [ord::dbu_to_microns [[$inst getBBox] xMax]] [ord::dbu_to_microns [[$inst getBBox] yMin]] \
            [ord::dbu_to_microns [[$inst getBBox] yMax]]] : [continue]}
    }]]
    set rows_south [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 2}]]
    set rows_north [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 3}]]
    set channels 0
    for {set i 1} {$i < [llength $slice_boxes]} {incr i} {
        set west_edge [lindex $slice_boxes $i-1 1]
        set east_edge [lindex $slice_boxes $i 0]
        if {$east_edge > $west_edge + 0.5 && $east_edge - $west_edge < 20.0} {
            foreach layer {M2 M3 M4 M5 M6 M7} {
                set_global_routing_region_adjustment [list $west_edge $rows_south $east_edge $rows_north] \
                    -layer $layer -adjustment 1.0
            }
            incr channels
        }
    }
    puts "Signal routing taken out of $channels channel spans between slices"
    if {$channels != 3} {
        error "expected the three channels between each row's four slices, found $channels"
    }

    # Keep the lanes of the south row in the routing column. In run top-route-15 the nets from
    # the south strip's repeaters below u_slice_3's east part (x 630 to 650 um) ran north on M7
    # over the slice, where the top may route, and turned east to the column inside it, over
    # gcells that have no horizontal capacity (overflow at x 636 to 649 um, y 144 to 174 um);
    # detailed routing left 96 of its 102 violations there, shorts into the slice. M7 over the
    # slice's east 28 um is closed to the global router, up to the release lane that runs on M7
    # at 28 to 36 um from that edge. With 25 um closed (run top-route-16), one net still came
    # down just west of the band and ran east on M6 inside the slice: 38 of the 60 violations.
    set east_box [lindex $slice_boxes end]
    foreach box $slice_boxes {
        if {[lindex $box 1] >= [lindex $east_box 1] - 0.5 && [lindex $box 2] < [lindex $east_box 2]} {
            set east_box $box
        }
    }
    lassign $east_box x0 x1 y0 y1
    set_global_routing_region_adjustment [list [expr {$x1 - 28.0}] $y0 $x1 $y1] -layer M7 -adjustment 1.0
    puts [format "M7 closed to global routing over x %.3f to %.3f um, y %.3f to %.3f um" \
        [expr {$x1 - 28.0}] $x1 $y0 $y1]
}

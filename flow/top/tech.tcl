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

    # Estimate signal wires on M4 to M7, where the top's long nets run. The platform's default
    # averages in M2 and M3 and doubles the resistance of a bus that crosses a strip.
    set_wire_rc -signal -layers {M4 M5 M6 M7}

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

# rfe_top timing ECO on the routed database
#
# Extracts the routed wires, repairs what the estimates missed (setup and hold in the functional
# mode, hold in the shift mode), legalizes only the new and resized cells, takes the wires off
# the nets that changed, and routes them again in detail.

source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
read_db $::env(PNR_DIR)/5_2_droute.odb

# TOP_ECO=skip: a first layout takes the routed database on to fill and GDS as it is
if {[info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "skip"} {
    puts "ECO stage skipped (TOP_ECO=skip): the routed database goes on unchanged"
    write_db $::env(PNR_DIR)/5_2_eco.odb
    exit
}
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

# Extract the routed wires in a session of its own, so that this one keeps the router's patches
# on the wires that stay
read_sdc $::env(SDC_FUNC)
set droute_spef $::env(PNR_DIR)/5_2_droute.spef
file delete $droute_spef
exec openroad -no_init -exit -threads 4 [file join [file dirname [info script]] 5_2_eco_extract.tcl] \
    >@ stdout 2>@ stderr
read_spef $droute_spef
report_stage 5_2_eco_before

set snapshot [eco_snapshot]
global_route -start_incremental
# The resizer estimates the nets that it changes from their placement; every other net keeps its
# extracted parasitics. With the estimates from the global routes, repair_design showed no
# progress past its first line for 13 minutes (run top-route-15); with these, a probe on that
# run's routed database ended repair_design in 54 s and the setup repair in 6 min 8 s, from
# -459.7 to -5.6 ps on these estimates. In that probe, global_route -end_incremental on the
# 7,271 changed nets had not ended after 40 minutes: not yet read further.
estimate_parasitics -placement
read_spef $droute_spef

# Ports that reach anything but a single buffer get a buffer of their own. The detailed placer's
# grid must stand first (insert_buffer crashed without it on the routed slice, SIGFPE in
# Opendp::pointOffMacro): check_placement builds it and moves nothing.
check_placement -verbose
eco_buffer_ports BUFx4_ASAP7_75t_L

# Move the pclk chain's lockup latch beside the chain's last flop and clock it from that flop's
# leaf net, as the slice's ECO stage does with its eight. At its scan_out port, the slice's
# latches hung on up to 120 um of clock wire (clock-pin slew 104 ps against 60, run
# slice_route_r6). A buffer that drives only the latch, put on the long wire by repair, comes
# out first.
# The latches are listed first: the loop destroys and creates instances, whose slots odb reuses.
set latches {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]} {
        lappend latches $inst
    }
}
foreach inst $latches {
    set latch_d [$inst findITerm D]
    while 1 {
        set flop ""
        foreach iterm [[$latch_d getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set flop [$iterm getInst]
            }
        }
        if {$flop eq ""} {
            error "no flop drives [$inst getName]"
        }
        set out_net [$latch_d getNet]
        if {![string match BUF* [[$flop getMaster] getName]]
            || [llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]]} {
            break
        }
        $latch_d disconnect
        $latch_d connect [[$flop findITerm A] getNet]
        puts "ECO: buffer [$flop getName] taken out in front of [$inst getName]"
        odb::dbInst_destroy $flop
        odb::dbNet_destroy $out_net
    }
    set flop_clock_pin [$flop findITerm CLK]
    if {$flop_clock_pin eq "NULL"} {
        error "[$inst getName] is driven by [$flop getName], which has no clock pin"
    }
    set box [$flop getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    set flop_clock [$flop_clock_pin getNet]
    set latch_clock [$inst findITerm CLK]
    if {[$latch_clock getNet] ne $flop_clock} {
        $latch_clock disconnect
        $latch_clock connect $flop_clock
        puts "ECO: [$inst getName] clocked from [$flop_clock getName]"
    }
    # The latch's output now carries the wire to the gate at the port. A DLLx1 drove it with
    # slew up to 354 ps against 320 (scan_out_gate_scan_out_5_/A of the slice, run
    # slice_route_r8): repair_design let it pass, most likely because the net kept the
    # extracted parasitics of its short wire from before the move. A buffer beside the latch
    # drives it.
    set latch_box [$inst getBBox]
    insert_buffer -net [[[$inst findITerm Q] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name [$inst getName]_buffer \
        -location [list [ord::dbu_to_microns [$latch_box xMax]] [ord::dbu_to_microns [$latch_box yMin]]]
}

# Repair slew and capacitance on the extracted wires, the scan enables' too: repair skips a net
# under case analysis (29 scan-enable pins at 359 ps against 320 on the slice, run
# slice_route_r7), so scan_en's case analysis is lifted for this repair
# The repair judges the wires of the last route, and every net is routed again after it, so it
# keeps 10% off the slew and capacitance limits: without the margin, the new route took 22 pins
# of the slice (a BUFx2 fanout buffer's 23 loads and others) to 330 ps against 320 (run
# slice_route_r9), where the route before had left them under. The slices' scan_out pins are
# freed with scan_en.
with_scan_free {
    repair_design -slew_margin 10 -cap_margin 10
}

# Functional mode: setup at the slow corner, then hold at both. The scan flip-flops may be sized
# up here: placement and the tree keep them at SDFHx1, which took 137 ps from the clock to drive
# the pin registers' long wires at global routing (run top-route-15). The worst 30% of the
# failing endpoints are repaired, which bounds the stage's time with some thousands failing.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_L */SDFHx3_ASAP7_75t_L */SDFHx4_ASAP7_75t_L
    */SDFHx1_ASAP7_75t_SL */SDFHx2_ASAP7_75t_SL */SDFHx3_ASAP7_75t_SL */SDFHx4_ASAP7_75t_SL}]
repair_timing -setup -setup_margin 0 -repair_tns 30 -sequence "sizeup,swap,buffer,vt_swap"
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

# Route the changed nets in detail beside the wires that stay. The slice's ECO stage takes the
# wires off every signal net and routes again, since routed over its own wires after an
# extraction in the same session, the slice gave the router 2.47 million violations in its first
# pass (run slice_route_r7). Here the extraction ran in a session of its own, and a full route of
# the top again takes as long as its first (about two hours, run top-route-14).
set_routing_layers -signal M2-M7
detailed_route \
    -output_drc $::env(PNR_DIR)/5_2_eco_drc.rpt \
    -droute_end_iter [expr {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne "" ? $::env(DROUTE_END_ITER) : 64}] \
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

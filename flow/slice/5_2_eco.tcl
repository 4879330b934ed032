# rfe_slice timing ECO on the routed database
#
# Extracts the routed wires, repairs what the estimates missed (setup and hold in the functional
# mode, hold in the shift mode), legalizes only the new and resized cells, takes the wires off
# the nets that changed, and routes them again in detail. With nothing to repair, the round
# changes nothing and the router only checks the wiring again.

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
load_stage 5_2_droute
set ::clock_tree_built 1
set_slice_dont_use
set_slice_parasitics

# Parasitics of the routed wires, with the platform's rules (as the final extraction)
define_process_corner -ext_model_index 0 X
# extract_parasitics alone leaves the timer on the earlier estimates: read its SPEF back
proc extract_routed {} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/reports/5_2_eco.spef
    read_spef $build/reports/5_2_eco.spef
}

read_slice_sdc $func_sdc
extract_routed
report_slice_timing 5_2_eco_before

set snapshot [eco_snapshot]
global_route -start_incremental

# The resizer estimates the nets that it changes from the global routes; every other net keeps
# its extracted parasitics
estimate_parasitics -global_routing
extract_routed

# Ports that the chains drive from a gate or that feed gates get a buffer of their own. The
# detailed placer's grid must stand first: insert_buffer legalizes the new buffer with it, and
# on a database read from disk it crashed there (SIGFPE in Opendp::pointOffMacro, first run on
# a routed slice, run slice_route_r6). check_placement builds the grid and moves nothing.
check_placement -verbose
eco_buffer_ports BUFx4_ASAP7_75t_L

# Move each lockup latch beside the last flop of its chain
# The latch is clocked from that flop's branch. Left at its scan_out port, it hung up to 120 um
# of clock wire on a leaf buffer (clock-pin slew 104 ps against 60 on 9 pins, run
# slice_route_r6). The gate at the port stays, and the latch's output becomes the long wire.
# The latches are listed first: the loop destroys and creates instances, whose slots odb reuses.
set latches {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]} {
        lappend latches $inst
    }
}
foreach inst $latches {
    # A buffer that repair put on the long wire from the flop to the port's latch, and that
    # drives only the latch, comes out: the latch now stands beside the flop. Left in, it drew
    # chains 2 and 5's latches beside the buffer instead (run slice_route_r7).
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
    set box [$flop getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    # Moving it kept the latch on the leaf net that the tree gave it at its port: clock-pin
    # slew 65.0 ps against 60 on scan_lockup_scan_out_5_, and chain 4's latch stood 30 um west
    # and 17 um north of its leaf buffer (run slice_route_r7). Its clock pin joins its flop's
    # leaf net.
    set flop_clock_pin [$flop findITerm CLK]
    if {$flop_clock_pin eq "NULL"} {
        error "[$inst getName] is driven by [$flop getName], which has no clock pin"
    }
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

# Repair slew and capacitance on the extracted wires, the scan enables' and the latches' too
# Repair skips a net under case analysis, which left the scan enable's tree with slew up to
# 359 ps against 320 at 29 clock gates' SE pins (run slice_route_r7), so lift it for this repair.
# The repair judges the wires of the last route, and every net is routed again after it, so it
# keeps 10% off the slew and capacitance limits: without the margin, the new route took 22 pins
# of the slice (a BUFx2 fanout buffer's 23 loads and others) to 330 ps against 320 (run
# slice_route_r9), where the route before had left them under.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Clock leaves near the clock-pin slew limit get a stronger drive before the new route
# The new route changes every leaf's wire. Run slice_route_r10's left 5 clock pins of one leaf
# (u_reorder_buffer.current_sa[7] and its neighbours, on clknet_1_1__leaf__53234_) at 60.746 ps
# against 60 at the typical corner; run slice_route_r11 repeated r10 to the picosecond. On r11's
# final database this stage's slow-corner timing reads 65.0 ps on the same pin, so sign-off's
# typical-corner figure is about 0.93 times this one on that wire-bound leaf, and a first
# threshold of 70 ps here caught nothing. At 55 ps here (about 51 ps at sign-off, 15% under the
# limit) a leaf gets the next buffer size (BUFx4 to BUFx8, BUFx8 to BUFx12f); a leaf that already
# has the largest, as that one does (a level-1 BUFx12f driving its flip-flops over a long wire),
# gets a BUFx12f of its own at the centroid of its sinks, which then drive the short wire. The
# repairs below see the new clock arrivals, and the legalization and route below take the cells.
proc strengthen_clock_leaves {threshold_ps} {
    set next [dict create BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL]
    set worst [dict create]
    set leaves [dict create]
    set nets [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set cell [get_full_name $inst]
        set slew [get_property $pin slew_max]
        if {![dict exists $worst $cell] || $slew > [dict get $worst $cell]} {
            dict set worst $cell $slew
            dict set leaves $cell $inst
            dict set nets $cell [get_full_name $net]
        }
    }
    set upsized 0
    set buffered 0
    set over 0
    set top_slew 0
    foreach cell [dict keys $worst] {
        set slew [dict get $worst $cell]
        set top_slew [expr {max($top_slew, $slew)}]
        if {$slew <= $threshold_ps} {
            continue
        }
        incr over
        set inst [dict get $leaves $cell]
        set master [get_property $inst ref_name]
        if {[dict exists $next $master]} {
            replace_cell $inst [dict get $next $master]
            puts "ECO: clock leaf $cell $master -> [dict get $next $master] (worst clock pin [format %.1f $slew] ps)"
            incr upsized
            continue
        }
        if {![string match BUF* $master]} {
            puts "ECO: clock leaf $cell ($master) at [format %.1f $slew] ps left as it is"
            continue
        }
        # A buffer of its own at the centroid of the leaf's sinks
        set net [[ord::get_db_block] findNet [dict get $nets $cell]]
        set sum_x 0.0
        set sum_y 0.0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr sinks
            }
        }
        set x [ord::dbu_to_microns [expr {round($sum_x / $sinks)}]]
        set y [ord::dbu_to_microns [expr {round($sum_y / $sinks)}]]
        insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
            -buffer_name ${cell}_leaf -location [list $x $y]
        puts [format "ECO: clock leaf %s (%s) at %.1f ps: BUFx12f at %.2f %.2f um ahead of its %d sinks" \
            $cell $master $slew $x $y $sinks]
        incr buffered
    }
    puts [format "ECO: %d clock leaves, worst clock pin %.1f ps, %d over %.0f ps, %d upsized, %d buffered" \
        [dict size $worst] $top_slew $over $threshold_ps $upsized $buffered]
}
strengthen_clock_leaves 55

# Functional mode: setup at the slow corner, then hold at both
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Shift mode: hold on the chains
read_slice_sdc $::env(PROJECT_ROOT)/constraints/rfe_slice.shift.sdc
report_slice_timing 5_2_eco_shift_before
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize the new and resized cells only
set locked [eco_lock_old $snapshot]
detailed_placement
eco_unlock $locked
check_placement -verbose
eco_destroy_changed_wires $snapshot
global_route -end_incremental -congestion_report_file $build/reports/5_2_eco_congestion.rpt
global_connect

# Take the wires off every signal net and route the slice again from its global routes
# Routed again over its own wires, the slice gave the router 2.47 million violations at 80% of
# its first pass (first try of run slice_route_r7), where the stage had changed 28 cells.
eco_destroy_all_wires

# Route in detail
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -output_drc $build/reports/5_2_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -or_seed 1 \
    -verbose 1
if {![design_is_routed]} {
    error "the slice has unrouted nets after the ECO"
}

# Write the database before extracting: extract_parasitics drops the router's patches, and
# without them the final database had 19,447 M2 minimum-area and 17,521 V1 enclosure
# violations (run slice_route_r7)
save_stage 5_2_eco

# Report timing of the result in both modes, on extracted wires
extract_routed
report_slice_timing 5_2_eco_shift
read_slice_sdc $func_sdc
extract_routed
report_slice_timing 5_2_eco
check_constrained

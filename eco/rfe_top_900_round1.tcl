# rfe_top 900 MHz ECO, round 1

set project $::env(PROJECT_ROOT)
set build $::env(PNR_DIR)
source $project/flow/top/tech.tcl
source $project/flow/common/eco.tcl
source $project/flow/top/routing.tcl
puts "Slice views: $slice_views"

# Read the copy of the base
read_db $build/start.odb
set ::clock_tree_built 1
set_layers
set_dont_use $dont_use_cells

# Route globally up to M8 at zero capacity, as the base's global route does, so that M7 stays
# open over the slices
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0
set_top_routing_regions

# Free the larger scan flip-flops and their SLVT flavours
# The pin registers drive long wires from SDFHx1, and a flop cannot be swapped to SLVT while
# every SDF cell is kept from the resizer.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_L */SDFHx3_ASAP7_75t_L */SDFHx4_ASAP7_75t_L
    */SDFHx1_ASAP7_75t_SL */SDFHx2_ASAP7_75t_SL */SDFHx3_ASAP7_75t_SL */SDFHx4_ASAP7_75t_SL}]

# Constraints at 1111 ps
set ::env(CLK_PERIOD_PS) 1111
set func_sdc $project/constraints/rfe_top.func.sdc
set eco_sdc $project/eco/rfe_top_900.func.sdc
set shift_sdc $project/constraints/rfe_top.shift.sdc
proc read_func_sdc {} {
    global func_sdc eco_sdc
    read_sdc $func_sdc
    read_sdc $eco_sdc
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        puts [format "TIMING %s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
}

# Logic cells and their SLVT share; taps, fill and the slices are left out
proc count_logic {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# Report the functional mode before the edits
# The timer reads the base's own extraction until the round has routed and written its result:
# extract_parasitics drops the router's patches from the wires that the round keeps. read_sdc
# adds to what is read and takes nothing back, so the session times the functional files alone
# until shift hold is repaired last, and both modes' closing figures come from sessions of their
# own (rfe_top_900_report.tcl).
file mkdir $build/reports
read_spef $build/start.spef
read_func_sdc
report_corners eco_round1_before
lassign [count_logic] start_cells start_slvt
puts [format "ECO: start %d logic cells, %d SLVT (%.2f%%)" $start_cells $start_slvt [expr {100.0 * $start_slvt / $start_cells}]]

# Take the fill out and note every instance
# The fill stage places it again on the result.
remove_fillers
set snapshot [eco_snapshot]
lassign $snapshot start_insts start_nets

# Open every layer's tracks to the incremental global route
# With the base's overflow left in the guides it reroutes every net through an overflowed gcell,
# and in run top-route-16 it had not ended after 38 minutes. Detailed routing judges the tracks.
set_global_routing_layer_adjustment M2-M7 0.0
global_route -start_incremental -allow_congestion

# Estimate the changed nets from their placement and keep the extraction of every other net
# With estimates from the global routes, repair_design made no progress for 13 minutes on the
# base (run top-route-15).
estimate_parasitics -placement
read_spef $build/start.spef
check_placement -verbose

# Put back each resize that no longer fits where its cell stands
# [frozen] placement holds every start cell in place, and it is the only key that sees the
# slices' places. A cell that grew over a neighbour or past its row gets its start master back
# and is kept from the resizer, so that later passes repair around it.
set ::misfits {}
proc restore_misfits {start_insts} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set lines {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst isBlock] || ![dict exists $start_insts $name]} {
            continue
        }
        set box [$inst getBBox]
        set resized [expr {[lindex [dict get $start_insts $name] 1] ne [[$inst getMaster] getName]}]
        dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] $inst $resized]
    }
    set misfits {}
    dict for {y cells} $lines {
        set reach -1
        set reach_cell ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst resized
            if {$x0 < $reach} {
                foreach {other other_resized} [list $inst $resized {*}$reach_cell] {
                    if {$other_resized} {
                        dict set misfits $other 1
                    }
                }
            }
            if {$resized} {
                set spans {}
                if {[dict exists $rows $y]} {
                    set spans [dict get $rows $y]
                }
                set inside 0
                foreach span $spans {
                    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    dict set misfits $inst 1
                }
            }
            if {$x1 > $reach} {
                set reach $x1
                set reach_cell [list $inst $resized]
            }
        }
    }
    foreach inst [dict keys $misfits] {
        set name [$inst getName]
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start_insts $name] 1]]
        $inst setDoNotTouch 1
        lappend ::misfits $inst
    }
    puts "ECO: [dict size $misfits] resized cells put back to their start master"
    return [dict size $misfits]
}

# Swap to SLVT on the worst paths first
# An SLVT cell has the LVT cell's outline and pins, so a swap always fits. The changed nets are
# judged on estimates until they are routed, so setup is repaired to 5 ps instead of 0.
set setup_margin 5
repair_timing -setup -sequence "vt_swap" -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
report_corners eco_round1_vt_swap

# Size what is left, in place
# No buffering: on run top-route-21's final database, the first buffering move stopped the round
# (RSZ-0074, a net whose global route reached one of its two pins), since the resizer builds its
# buffer trees from the global routes once the incremental global route is open.
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $setup_margin -repair_tns 100
set pass 1
while {[restore_misfits $start_insts] && $pass < 3} {
    repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $setup_margin -repair_tns 100
    incr pass
}
report_corners eco_round1_setup

# Repair functional hold, then shift hold on the functional result
# The shift file redefines both clocks and holds scan_en high, which leaves only the chains and
# the scan ports timed; its port exceptions stay in force for the rest of the session.
# The cells put back to their start master are freed first, and put back again after: on run
# top-route-21's final database, hold repair stopped at a hold buffer whose only load was such a
# cell (RSZ-3009, insert_buffer with no loads, at u_release_merge.pin_data[163]/SI).
proc free_misfits {} {
    foreach inst [lsort -unique $::misfits] {
        $inst setDoNotTouch 0
    }
}
free_misfits
repair_timing -hold -hold_margin 10
restore_misfits $start_insts
report_corners eco_round1_hold
read_sdc $shift_sdc
free_misfits
repair_timing -hold -hold_margin 10
restore_misfits $start_insts
report_corners eco_round1_shift_hold

# Lock every start cell and legalize the new ones
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: [llength $locked] start cells locked for legalization"
detailed_placement
eco_unlock $locked
check_placement -verbose

# Count the changes against the start
# Vt swaps count as resized. The share is the sign-off goal's sum of added, resized and moved.
set added 0
set resized 0
set vt_swapped 0
set displaced 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_insts $name]} {
        incr added
        continue
    }
    lassign [dict get $start_insts $name] location start_master
    if {$location ne [$inst getLocation]} {
        incr displaced
        puts "ECO: start cell $name moved"
    }
    if {$master ne $start_master} {
        incr resized
        if {[regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} $start_master ""]} {
            incr vt_swapped
        }
    }
}
dict for {name value} $start_insts {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        incr removed
        puts "ECO: start cell $name removed"
    }
}
lassign [count_logic] cells slvt
set changed_pct [expr {100.0 * ($added + $resized + $displaced) / $start_cells}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "ECO: %d added, %d resized (%d Vt swaps), %d displaced, %d removed instances" \
    $added $resized $vt_swapped $displaced $removed]
puts [format "ECO: %d of %d start cells changed (%.2f%%, limit 3%%)" \
    [expr {$added + $resized + $displaced}] $start_cells $changed_pct]
puts [format "ECO: %d logic cells, %d SLVT (%.2f%% after, %.2f%% before, limit 25%%)" \
    $cells $slvt $slvt_pct [expr {100.0 * $start_slvt / $start_cells}]]

# Stop before routing on anything that sign-off would refuse
if {$displaced || $removed} {
    error "the round moved $displaced and removed $removed start cells, which \[frozen\] placement refuses"
}
if {$changed_pct > 3.0} {
    error [format "the round changes %.2f%% of the top's instances, over 3%%" $changed_pct]
}
if {$slvt_pct > 25.0} {
    error "the round takes SLVT over 25% of the cells"
}

# Keep the wires of cells that only changed Vt
# The flavours of a cell share its outline and pins, so their nets need no new route.
proc same_pins {old new} {
    if {[$old getWidth] != [$new getWidth]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        foreach side {xMin yMin xMax yMax} {
            if {[[$mterm getBBox] $side] != [[$other getBBox] $side]} {
                return 0
            }
        }
    }
    return 1
}
set kept_insts $start_insts
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        continue
    }
    lassign [dict get $start_insts $name] location master status
    set new_master [$inst getMaster]
    if {$master ne [$new_master getName]
        && [regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} [$new_master getName] ""]
        && [same_pins [[ord::get_db] findMaster $master] $new_master]} {
        dict set kept_insts $name [list $location [$new_master getName] $status]
    }
}

# Take the wires off the changed nets, or off every net with ECO_ROUTE=all
# Routed over the wires that it kept, the slice's first round filled the router's first pass with
# 2.43 million violations (run slice_eco_900_r1). Should the top do the same, route it whole from
# its global routes, which takes about as long as the base's first route.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"} {
    eco_destroy_all_wires
} else {
    eco_destroy_changed_wires [list $kept_insts $start_nets]
}
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build/reports/eco_round1_congestion.rpt
global_connect

# Route in detail on the top's own layers
set_routing_layers -signal M2-M7
set end_iteration 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set end_iteration $::env(DROUTE_END_ITER)
}
detailed_route \
    -output_drc $build/reports/eco_round1_drc.rpt \
    -droute_end_iter $end_iteration \
    -or_seed 1 \
    -verbose 1
if {![design_is_routed]} {
    error "the top has unrouted nets after the round"
}

# Write the database before extracting, which drops the router's patches
write_db $build/5_2_eco.odb

# Extract the result for the closing reports, one mode a session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/reports/eco_round1.spef

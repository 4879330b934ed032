# rfe_slice 900 MHz ECO, round 1

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

# Read the copy of the signed-off base
load_stage start
set ::clock_tree_built 1
set_slice_dont_use
set_slice_parasitics

# Constraints at 1111 ps
set ::env(CLK_PERIOD) 1111
set eco_sdc $::env(PROJECT_ROOT)/eco/rfe_slice_900.func.sdc
set shift_sdc $::env(PROJECT_ROOT)/constraints/rfe_slice.shift.sdc
proc read_func_sdc {} {
    global func_sdc eco_sdc
    read_slice_sdc $func_sdc
    read_slice_sdc $eco_sdc
}

# Extraction of the routed wires, read back into the timer
# Extract only after the route is written: extract_parasitics drops the router's patches, and
# the first run of this round, which extracted before its edits, got 2,430,325 violations at
# 90% of the router's first pass over the wires it kept (run slice_eco_900_r1). Until then the
# timer reads the base's own extraction of the same wires.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/reports/eco_round1.spef
    read_spef $build/reports/eco_round1.spef
}

proc report_corners {stage} {
    report_slice_timing $stage
    foreach corner {slow fast} {
        puts [format "TIMING %s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
}

# Logic cells and their SLVT share; taps, fill and macros are left out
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

# Report both modes before the edits
file mkdir $build/reports
read_slice_sdc $shift_sdc
read_spef $build/start.spef
report_corners eco_round1_shift_before
read_func_sdc
report_corners eco_round1_before
lassign [count_logic] start_cells start_slvt
puts [format "ECO: start %d logic cells, %d SLVT (%.2f%%)" $start_cells $start_slvt [expr {100.0 * $start_slvt / $start_cells}]]

# Take the fill out and note every instance
# The fill stage places it again on the result.
remove_fillers
set snapshot [eco_snapshot]
set start_insts [lindex $snapshot 0]
global_route -start_incremental

# The resizer estimates the nets that it changes from the global routes; every other net keeps
# its extracted parasitics
estimate_parasitics -global_routing
read_spef $build/start.spef
check_placement -verbose

# Swap to SLVT on the worst paths first
# An SLVT cell has the LVT cell's outline and pins, so a swap needs no room of its own.
# The new and resized cells' nets are judged on global-route estimates until they are routed,
# so setup is repaired to 5 ps instead of the base flow's 0.
set setup_margin 5
repair_timing -setup -sequence "vt_swap" -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
report_corners eco_round1_vt_swap

# Size and buffer what is left
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap" -setup_margin $setup_margin -repair_tns 100
report_corners eco_round1_setup

# Repair hold in both modes
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
read_slice_sdc $shift_sdc
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
read_func_sdc

# Lock unchanged and swapped cells, legalize the rest
# A cell that kept its place and changed only its Vt needs no room of its own.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [dict get $start_insts $name] location master
    set old_width [[[ord::get_db] findMaster $master] getWidth]
    if {$location eq [$inst getLocation] && $old_width == [[$inst getMaster] getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: [llength $locked] cells locked for legalization"
detailed_placement
eco_unlock $locked
check_placement -verbose

# Count the changes against the start and stop over 3%
# A cell that is both resized and displaced counts once. Vt swaps count as resized.
set added 0
set resized 0
set vt_swapped 0
set displaced 0
set removed 0
set changed 0
set rewired_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_insts $name]} {
        incr added
        incr changed
        dict set rewired_insts $name 1
        continue
    }
    lassign [dict get $start_insts $name] location start_master
    set moved [expr {$location ne [$inst getLocation]}]
    set swapped [expr {$master ne $start_master}]
    if {$moved || $swapped} {
        incr changed
    }
    if {$moved && [[$inst getMaster] isBlock]} {
        error "memory $name moved"
    }
    if {$moved} {
        incr displaced
        dict set rewired_insts $name 1
    }
    if {$swapped} {
        incr resized
        if {[regsub {_(L|SL)$} $master {}] eq [regsub {_(L|SL)$} $start_master {}]} {
            incr vt_swapped
        } else {
            dict set rewired_insts $name 1
        }
    }
}
dict for {name value} $start_insts {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        incr removed
    }
}
lassign [count_logic] cells slvt
set changed_pct [expr {100.0 * $changed / $start_cells}]
puts [format "ECO: %d added, %d resized (%d Vt swaps), %d displaced, %d removed instances" \
    $added $resized $vt_swapped $displaced $removed]
puts [format "ECO: %d of %d start cells changed (%.2f%%, limit 3%%)" $changed $start_cells $changed_pct]
puts [format "ECO: %d logic cells, %d SLVT (%.2f%%, limit 25%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
if {$changed_pct > 3.0} {
    error [format "the round changes %.2f%% of the slice's instances, over 3%%" $changed_pct]
}
if {100.0 * $slvt / $cells > 25.0} {
    error "the round takes SLVT over 25% of the cells"
}

# Count the nets whose wires the round invalidates
set touched_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists [lindex $snapshot 1] $name]
                       || [dict get [lindex $snapshot 1] $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $rewired_insts [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    incr touched_nets $touched
}
puts "ECO: $touched_nets nets changed"
global_route -end_incremental -congestion_report_file $build/reports/eco_round1_congestion.rpt
global_connect

# Take the wires off every signal net and route the slice again from its global routes
# Routed over the wires that it kept, the round's first run got 2,430,325 violations at 90% of
# the router's first pass and 29.7 GB (run slice_eco_900_r1), as the base's own ECO stage did
# once. Routed from the global routes alone, the base's ECO stage ended clean in 21 minutes.
eco_destroy_all_wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -output_drc $build/reports/eco_round1_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -or_seed 1 \
    -verbose 1
if {![design_is_routed]} {
    error "the slice has unrouted nets after the round"
}

# Write the database before extracting, which drops the router's patches
save_stage 5_2_eco

# Report both modes after the round
read_slice_sdc $shift_sdc
extract_routed
report_corners eco_round1_shift_after
read_func_sdc
extract_routed
report_corners eco_round1_after
check_constrained

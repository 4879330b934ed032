# rfe_slice 900 MHz ECO, round 2: Vt swaps on the routed and filled database of round 1
#
# Round 1 ended at -2.7 ps of setup on its own extraction (run slice_eco_900_r1, third run):
# its repair worked on global-route estimates of the nets that it changed, and the slice was
# then routed again. This round swaps cells between LVT and SLVT only. An SLVT cell has the LVT
# cell's outline and pins, so the wires and the fill stay as they are and the round routes
# nothing; the timer reads round 1's extraction of the same wires throughout.

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_wires.tcl

load_stage 5_3_fill
set ::clock_tree_built 1
set_slice_dont_use
set_slice_parasitics

set ::env(CLK_PERIOD) 1111
set eco_sdc $::env(PROJECT_ROOT)/eco/rfe_slice_900.func.sdc
set shift_sdc $::env(PROJECT_ROOT)/constraints/rfe_slice.shift.sdc
set round1_spef $build/reports/eco_round1.spef
if {![file exists $round1_spef]} {
    error "round 1's extraction $round1_spef is missing"
}
proc read_func_sdc {} {
    global func_sdc eco_sdc
    read_slice_sdc $func_sdc
    read_slice_sdc $eco_sdc
}
proc report_corners {stage} {
    report_slice_timing $stage
    foreach corner {slow fast} {
        puts [format "TIMING %s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
}

file mkdir $build/reports
# Every net reads round 1's extraction of its wires
read_spef $round1_spef
read_slice_sdc $shift_sdc
report_corners eco_round2_shift_before
read_func_sdc
report_corners eco_round2_before

# Note every cell's place and master
set start {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Swap to SLVT on the failing paths, with the 5 ps margin of round 1
# The swaps are made here cell by cell, not by repair_timing. With the parasitics read alone,
# the resizer stopped with a segmentation fault in GlobalRouter::addDirtyNet under
# dbInst::swapMaster, whatever the parasitics' source; with an incremental global route open
# around it, the resizer took the wires off 19 nets beside the cells that it swapped, which
# sign-off's LVS found open. A swap moves no pin, so every wire must stay: the round stops if
# one is lost. The global router is opened only so that it takes note of the swapped cells; it
# is never closed, so it routes nothing.
# On each pass, every LVT cell on the worst path to each endpoint under the margin is swapped,
# between the launching register's output and the endpoint; registers, clock gates and the
# clock tree's cells keep their masters.
proc swap_failing_paths {margin} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max [expr {$margin * 1e-12}]] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {[string match */CLK $name] || [string match */GCLK $name]} {
                break
            }
            set inst [[ord::get_db_block] findInst [file dirname $name]]
            if {$inst eq "NULL"} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[regsub {_L$} [$master getName] {_SL} twin]} {
                set twin_master [[ord::get_db] findMaster $twin]
                if {$twin_master ne "NULL"} {
                    $inst swapMaster $twin_master
                    incr swapped
                }
            }
        }
    }
    return $swapped
}
set wired [eco_wired_nets]
global_route -start_incremental
for {set pass 1} {$pass <= 3} {incr pass} {
    set swapped [swap_failing_paths 5]
    # The wires are unchanged, so round 1's extraction holds for every net
    read_spef $round1_spef
    puts "ECO: pass $pass swapped $swapped cells"
    report_corners eco_round2_pass$pass
    if {$swapped == 0} {
        break
    }
}
eco_check_wires_kept $wired
report_corners eco_round2_after

# Every change must be a Vt swap in place onto a master with the same outline and pins
proc same_pins {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set box [$mterm getBBox]
        set other_box [$other getBBox]
        foreach side {xMin yMin xMax yMax} {
            if {[$box $side] != [$other_box $side]} {
                return 0
            }
        }
    }
    return 1
}
set swaps 0
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $start $name]} {
        error "the round added $name"
    }
    lassign [dict get $start $name] location start_master
    if {$location ne [$inst getLocation]} {
        error "the round moved $name"
    }
    if {$start_master ne [$master getName]} {
        if {[regsub {_(L|SL)$} $start_master {}] ne [regsub {_(L|SL)$} [$master getName] {}]
            || ![same_pins [[ord::get_db] findMaster $start_master] $master]} {
            error "$name changed from $start_master to [$master getName], which is not a Vt swap in place"
        }
        incr swaps
    }
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
if {[dict size $start] != [llength [[ord::get_db_block] getInsts]]} {
    error "the round removed instances"
}
puts "ECO: round 2 swapped $swaps cells between LVT and SLVT in place; no cell added, moved or removed"
puts [format "ECO: %d logic cells, %d SLVT (%.2f%%, limit 25%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
if {100.0 * $slvt / $cells > 25.0} {
    error "the round takes SLVT over 25% of the cells"
}

# The shift mode is not timed again here: its constraints read over the functional ones in one
# session keep the functional port delays (-6,588 ps on this database in a first run of the
# round). Sign-off times each mode on its own.
check_constrained

# The final database, netlists and DEF, as the fill stage writes them
check_placement -verbose
write_db $build/final/rfe_slice.odb
write_def $build/final/rfe_slice.def
write_verilog $build/final/rfe_slice.v
write_verilog -include_pwr_gnd $build/final/rfe_slice.pg.v
save_stage 5_4_round2

# rfe_slice stage setup

set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set func_sdc $::env(PROJECT_ROOT)/constraints/rfe_slice.func.sdc
if {[info exists ::env(SLICE_SDC)]} {
    set func_sdc $::env(SLICE_SDC)
}
set memories {fakeram_256x128 fakeram_256x64}

# Corners: slow for setup, fast for hold
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${kit}_nldm_*.lib*]] {
        read_liberty -corner $corner $lib
    }
    # Neighbour's driver, named by the constraints
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
    foreach memory $memories {
        read_liberty -corner $corner $lib_dir/$memory.lib
    }
}

proc read_slice_lefs {} {
    global platform memories
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
    }
}

proc load_stage {name} {
    global build
    puts "Reading $build/$name.odb"
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    puts "Writing $build/$name.odb"
    write_db $build/$name.odb
}

# Read the constraints and stop on any warning, so that a name that matches nothing fails the stage
proc read_slice_sdc {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        error "reading $file failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $output]
    if {[llength $warnings]} {
        error "reading $file gave [llength $warnings] warning(s), first: [lindex $warnings 0]"
    }
    puts "Constraints $file read without warnings"
}

# Repair with LVT and SLVT only, as the platform and the scan flow allow
proc set_slice_dont_use {} {
    foreach pattern $::env(SLICE_DONT_USE) {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Repair slew, capacitance and fanout, scan_en included
# Repair skips a net under case analysis, and scan_en's 12,000 loads then keep a slew of nanoseconds,
# which reaches every gate that scan_en enters. Lift the case analysis for this step only: scan_en has
# no timing requirement in either mode, only the electrical limits.
proc repair_slice_design {} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    estimate_parasitics -placement
}

proc set_slice_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Fail on any endpoint that no constraint reaches
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    set output [string trim [utl::teeStringEnd]]
    if {$output ne ""} {
        error "check_setup is not clean:\n$output"
    }
    puts "check_setup clean"
}

# Slow-corner setup and fast-corner hold, with ideal clocks
proc report_slice_timing {stage} {
    global build
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "TIMING %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $stage $wns $tns $hold]
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
        > $build/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/$stage.hold.rpt
    report_tns > $build/reports/$stage.tns.rpt
}

# Fail on a memory that is loose, outside the core, off the manufacturing grid or overlapping another
proc check_memories_legal {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set problems {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $problems]} {
        error "illegal memories:\n[join $problems \n]"
    }
    puts "[llength $macros] memories legal"
}

# Fail on a supply pin that is on no net, or a supply net that does not reach its pins
proc check_supplies {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins are on no net, first [lrange $unconnected 0 4]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

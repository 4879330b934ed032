# rfe_top 900 MHz ECO, closing report of one mode

set project $::env(PROJECT_ROOT)
set build $::env(PNR_DIR)
set mode $::env(REPORT_MODE)
source $project/flow/top/tech.tcl

# Read the round's result and its extraction
read_db $build/5_2_eco.odb
set ::clock_tree_built 1
read_spef $build/reports/eco_round1.spef

# Read this mode's constraints alone
set ::env(CLK_PERIOD_PS) 1111
switch $mode {
    func {
        read_sdc $project/constraints/rfe_top.func.sdc
        read_sdc $project/eco/rfe_top_900.func.sdc
    }
    shift {
        read_sdc $project/constraints/rfe_top.shift.sdc
    }
    default {
        error "unknown mode $mode"
    }
}

# Report both corners and the worst paths
foreach corner {slow fast} {
    puts [format "TIMING eco_round1_after_%s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $mode $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5

# Global-route probe: route a placed top database once, with congestion allowed, to see where it
# overflows. It changes no stage: the database is read, routed in memory and dropped.
# Environment: FLOW_HOME, SLICE_VIEWS, PROBE_DB (database), PROBE_REPORT (congestion report),
# PROBE_ITERATIONS (extra iterations, default 1).

source $::env(PROJECT_ROOT)/flow/top/tech.tcl
read_db $::env(PROBE_DB)
set_layers

# The same layers as the global-route stage: M8 in range at no capacity, so that M7 stays open
# over the slices
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0

# The tree's non-default rules are taken off: the probe judges the signal buses
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set iterations [expr {[info exists ::env(PROBE_ITERATIONS)] ? $::env(PROBE_ITERATIONS) : 1}]
global_route -allow_congestion -congestion_iterations $iterations \
    -congestion_report_file $::env(PROBE_REPORT) -verbose

# rfe_slice abstract from its placed database, one corner a session

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(SLICE_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl

# Read one corner's cells and the memories' typical view
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(SLICE_DB)

# Read the slice's SDC without set_driving_cell, which write_timing_model would count into every arc,
# and with scan_en free, as the slice flow writes its views: the functional constraints hold scan_en
# low, which leaves no arc to scan_out once the chains are stitched
set source_sdc [open $::env(SLICE_SDC)]
set stripped_sdc $::env(OUT_DIR)/rfe_slice_${corner}_model.sdc
set stripped [open $stripped_sdc w]
set scan_en_held 0
while {[gets $source_sdc line] >= 0} {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line]} {
        incr scan_en_held
    } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $stripped $line
    }
}
close $source_sdc
close $stripped
if {$scan_en_held != 1} {
    error "the slice's functional constraints hold scan_en in $scan_en_held lines, not one"
}
# A database after the tree is timed with its propagated clock, so that the view carries the
# slice's clock latency, to which the top balances its own tree
if {[info exists ::env(SLICE_CLOCK_BUILT)] && $::env(SLICE_CLOCK_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $stripped_sdc

# Estimate the wires and write the views
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rfe_slice_$corner $::env(OUT_DIR)/rfe_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/rfe_slice.lef
}

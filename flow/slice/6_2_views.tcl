# rfe_slice hand-off views, one corner a session

# With several corners loaded, every view would get the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl

# Read one corner's cells and the memories' only view
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $build/final/rfe_slice.odb
read_spef $build/final/rfe_slice.spef

# Read the constraints without set_driving_cell, which write_timing_model would count into every arc,
# and with scan_en free. The functional constraints hold scan_en low, which leaves scan_out constant
# behind its AND gate, so the view had no arc to scan_out: the top's chains, which end on a slice's
# scan_out, were then untimed in both modes (64 unconstrained endpoints at the top's sign-off of
# run top-route-12). With scan_en free, the view has the arc from the lockup latch, and each mode
# of the top holds scan_en itself.
file mkdir $views
set source_sdc [open $::env(PROJECT_ROOT)/constraints/rfe_slice.func.sdc]
set model_sdc $views/rfe_slice_${corner}_model.sdc
set stripped [open $model_sdc w]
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
set ::clock_tree_built 1
read_sdc $model_sdc
# A revision's own constraints, read after the base file (the 900 MHz revision's setup uncertainty)
if {[info exists ::env(VIEW_EXTRA_SDC)] && $::env(VIEW_EXTRA_SDC) ne ""} {
    read_sdc $::env(VIEW_EXTRA_SDC)
}

# Write the timing view, and the abstract once
write_timing_model -library_name rfe_slice_$corner $views/rfe_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rfe_slice.lef
}

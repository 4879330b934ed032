# rfe_slice fill and final database

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
load_stage 5_2_eco

# Fill the rows with decap and filler cells. The placer fills each gap with cells of its
# neighbours' implant, so every master is given in its SLVT twin too (with LVT fill alone it
# stopped with DPL-0050, no fillers for SLVTN).
set fill_masters {}
foreach master $::env(FILL_MASTERS) {
    lappend fill_masters $master
    if {[regsub {_L$} $master {_SL} twin]} {
        lappend fill_masters $twin
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

# Write the final database, DEF and netlist before extraction
file mkdir $build/final
write_db $build/final/rfe_slice.odb
write_def $build/final/rfe_slice.def
write_verilog $build/final/rfe_slice.v
write_verilog -include_pwr_gnd $build/final/rfe_slice.pg.v
save_stage 5_3_fill

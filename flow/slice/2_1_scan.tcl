# rfe_slice scan flip-flops

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
read_slice_lefs
read_verilog $build/synth/rfe_slice.v
link_design rfe_slice

source $::env(PROJECT_ROOT)/flow/common/scan.tcl
insert_scan_flops [ord::get_db_block]

read_slice_sdc $func_sdc
save_stage 2_1_scan

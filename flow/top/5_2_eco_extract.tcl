# rfe_top parasitics of the routed database, for the ECO stage
#
# Run by 5_2_eco.tcl in a session of its own: extract_parasitics drops the router's patches from
# the database that it reads, and the ECO stage keeps the routed wires of the nets it leaves.

source [file join [file dirname [info script]] tech.tcl]
read_db $::env(PNR_DIR)/5_2_droute.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PNR_DIR)/5_2_droute.spef

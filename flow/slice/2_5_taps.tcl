# rfe_slice taps and end caps

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
load_stage 2_4_pins

# Cut the rows around the memories and tap every row segment
# End caps are tap cells on ASAP7, so a short row beside a memory is tapped at both of its ends.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

save_stage 2_5_taps

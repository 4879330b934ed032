# rfe_top pin sides

# Keep dispatch and completion above the keep-out, and APB and scan west of it
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set keepout_side [expr {$die_width / 5.0}]
set clear 2.0

set_io_pin_constraint -region left:* -pin_names [get_ports {ing0_* ing1_* clk rst_n}]
set_io_pin_constraint -region right:[expr {$keepout_side + $clear}]-$die_height -pin_names [get_ports {dsp* cpl*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {rel*}]
set_io_pin_constraint -region bottom:0-[expr {$die_width - $keepout_side - $clear}] \
    -pin_names [get_ports {apb_* pclk presetn scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 5

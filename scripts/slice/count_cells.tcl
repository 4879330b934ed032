# rfe_slice cell count of the synthesized netlist

set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(BUILD)/synth/rfe_slice.v

# Read the libraries that synthesis mapped to
foreach lef [concat $platform/lef/asap7_tech_1x_201209.lef \
               [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef] \
               [glob $platform/lef/fakeram_256x{128,64}.lef]] {
    read_lef $lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib* $platform/lib/NLDM/fakeram_256x{128,64}.lib] {
    read_liberty $lib
}
read_verilog $netlist
link_design rfe_slice

# Count by kind
set cells 0
set flops 0
set gates 0
set macros 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
    if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
puts "FIGURE synth_cells $cells"
puts "FIGURE synth_flops $flops"
puts "FIGURE synth_clock_gates $gates"
puts "FIGURE synth_macros $macros"
puts "FIGURE synth_slvt_cells $slvt"
puts [format "FIGURE synth_cell_area_um2 %.1f" $area]

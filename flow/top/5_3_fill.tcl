# rfe_top fill and final database

source [file join [file dirname [info script]] tech.tcl]
read_db $::env(PNR_DIR)/5_2_eco.odb

# Each gap is filled with cells of its neighbours' implant, so LVT and SLVT fill are both given
# (LVT alone stops with DPL-0050 beside SLVT cells, seen on the slice)
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The tree's buffers and the nets that they drive share their names (clk_column and the like),
# which a Verilog netlist cannot hold: give each such net a name of its own
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name ${name}_net
        if {[$block findNet $new_name] ne "NULL"} {
            error "cannot rename net $name: $new_name exists"
        }
        $net rename $new_name
        incr renamed
    }
}
puts "Renamed $renamed nets that had an instance's name"

set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/rfe_top.odb
write_def $final/rfe_top.def
write_verilog $final/rfe_top.v
write_db $::env(PNR_DIR)/5_3_fill.odb

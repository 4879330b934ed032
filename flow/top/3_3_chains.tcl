# rfe_top scan chains

source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] .. common chains.tcl]
read_db $::env(PNR_DIR)/3_place.odb
set block [ord::get_db_block]

# Sort the top's scan flops by clock, and the clk flops by row
set core_flops [clock_port_flops $block clk]
set apb_flops [clock_port_flops $block pclk]
set all_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $core_flops] + [llength $apb_flops] != [llength $all_flops]} {
    error "[llength $all_flops] scan flops, but [llength $core_flops] on clk and [llength $apb_flops] on pclk"
}
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_flops {}
set north_flops {}
foreach flop $core_flops {
    if {[lindex [$flop getLocation] 1] < $middle} {
        lappend south_flops $flop
    } else {
        lappend north_flops $flop
    }
}

# Pass one slice chain on, from the net before it to the slice's scan_out
proc through_slice {block previous slice chain} {
    set scan_in [$slice findITerm "scan_in\[$chain\]"]
    $scan_in disconnect
    $scan_in connect $previous
    return [output_net $block $slice "scan_out\[$chain\]"]
}

# Drive a scan_out port from the chain's last net through an AND with scan_en, placed at the port,
# as the slice does behind its lockup latch. The port then stays low in the functional mode, as the
# RTL has it, and the top's functional timing does not see the chain. Wired straight from the last
# slice's scan_out, the port read as unconstrained in the functional mode once the slice's view has
# its arc to scan_out.
proc gate_scan_out {block net out_port} {
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set scan_en [$block findNet scan_en]
    if {$scan_en eq "NULL"} {
        error "no net scan_en"
    }
    set bterm [$block findBTerm $out_port]
    if {[$bterm getNet] ne "NULL"} {
        $bterm disconnect
    }
    set name [regsub -all {[\[\]]} $out_port _]
    set gate [odb::dbInst_create $block $master "scan_out_gate_$name"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_en
    set out_net [odb::dbNet_create $block "scan_out_gate_${name}_out"]
    $bterm connect $out_net
    [$gate findITerm Y] connect $out_net
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# Chains 0 to 7 start with a strip of the south strip's flops, 8 to 15 with one of the north
# strip's. Each then passes chain j of two north slices and then of the two south slices below
# them, west to east, so that it ends in the south row beside the scan ports on the south edge.
# It ends on the last slice's lockup latch, so it needs no latch of its own, and on a gate at the
# port. Ended in the north row, a chain's last link crossed the die in the half period that the
# latch leaves it, and scan_out[13] to [15] missed shift-mode setup by up to 298 ps (run
# top-route-16).
foreach {first_chain row_flops slices} [list 0 $south_flops {u_slice_4 u_slice_5 u_slice_0 u_slice_1} \
                                              8 $north_flops {u_slice_6 u_slice_7 u_slice_2 u_slice_3}] {
    set strips [split_into_strips $row_flops 8]
    for {set j 0} {$j < 8} {incr j} {
        set chain [expr {$first_chain + $j}]
        set previous [port_net $block "scan_in\[$chain\]"]
        set flops [order_chain_flops [lindex $strips $j]]
        foreach flop $flops {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [output_net $block $flop QN]
        }
        foreach slice_name $slices {
            set previous [through_slice $block $previous [$block findInst $slice_name] $j]
        }
        gate_scan_out $block $previous "scan_out\[$chain\]"
        puts "Chain $chain: [llength $flops] top flops and 4 slice chains"
    }
}

# Chain 16 holds the pclk flops and ends on a lockup latch
set apb_chain [keep_first_stage_off_end [order_chain_flops $apb_flops] {*_sync.meta*}]
set length [stitch_chain $block $apb_chain "scan_in\[16\]" "scan_out\[16\]" DLLx1_ASAP7_75t_L]
puts "Chain 16: $length pclk flops"
remove_dead_logic $block
check_single_drivers $block
check_chains_closed $block

# Fail on a slice scan pin left on a constant or open
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "rfe_slice"} {
        continue
    }
    for {set j 0} {$j < 8} {incr j} {
        foreach pin [list "scan_in\[$j\]" "scan_out\[$j\]"] {
            set net [[$slice findITerm $pin] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                error "[$slice getName]/$pin is on no chain"
            }
        }
    }
}

# Legalize the lockup latch and buffer the long links between slices
read_sdc $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells
detailed_placement
with_scan_free {
    estimate_parasitics -placement
    repair_design -max_wire_length 150
}
# Allow a repeater to move off a slice. With the wires estimated on M2 to M7, the links over the
# slices got buffers midway, and one (wire61463) found no site within 100 rows (run top-route-17).
detailed_placement -max_displacement {1000 500}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(PNR_DIR)/3_3_chains.odb
write_verilog $::env(PNR_DIR)/3_3_chains.v

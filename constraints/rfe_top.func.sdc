# rfe_top functional mode

source /opt/signoff/sdc.tcl

# Set the core period in ps; the ECO revision runs this file with CLK_PERIOD_PS=1111.
# Setup uncertainty is 3% of it, rounded up to 0.1 ps.
set clk_period 1149
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
set pclk_period 10000

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan shift off: the functional mode never shifts, and the shift mode times it
set_case_analysis 0 [get_ports scan_en]

# Each slice drives scan_out from its last lockup latch through an AND with scan_en (the chain
# stitching of flow/common/chains.tcl), so with scan_en low every slice's scan_out is low. The
# slice's timing view, written with scan_en free so that the shift mode can time the links between
# slices, cannot show that; holding the pins here keeps the half-cycle links from a slice's latch to
# the next slice's scan_in out of this mode, as the slice's own functional timing has them.
set_case_analysis 0 [get_pins {u_slice_*/scan_out[*]}]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate cells that have only a typical view by 10%. None does at this level, because the slice
# abstract has every corner, so the line acts only if the fakeram views are ever read flat.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Ingress 0 and 1
set outside [at_mean_arrival clk]
set ingress_in [get_ports {ing0_valid ing0_data[*] ing1_valid ing1_data[*]}]
set ingress_out [get_ports {ing0_ready ing1_ready}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] $ingress_out
set_output_delay {*}$outside -min 0 $ingress_out

# Completion 0 and 1
set completion_in [get_ports {cpl0_valid cpl0_data[*] cpl1_valid cpl1_data[*]}]
set completion_out [get_ports {cpl0_credit cpl1_credit}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $completion_in
set_input_delay {*}$outside -min 0 $completion_in
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $completion_out
set_output_delay {*}$outside -min 0 $completion_out

# Dispatch 0 and 1
set dispatch_in [get_ports {dsp0_credit dsp1_credit}]
set dispatch_out [get_ports {dsp0_valid dsp0_data[*] dsp1_valid dsp1_data[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] $dispatch_in
set_input_delay {*}$outside -min 0 $dispatch_in
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $dispatch_out
set_output_delay {*}$outside -min 0 $dispatch_out

# Release 0 and 1
set release_in [get_ports {rel0_ready rel1_ready}]
set release_out [get_ports {rel0_valid rel0_data[*] rel1_valid rel1_data[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $release_in
set_input_delay {*}$outside -min 0 $release_in
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] $release_out
set_output_delay {*}$outside -min 0 $release_out

# Scan ports, idle in this mode; chains 0 to 15 run on clk and chain 16 on pclk
# The tester holds scan_in still in this mode, so 10% outside is ample, and the chains of the north
# row need the rest of the cycle for the wire from their pins on the south edge.
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_in [get_ports "scan_in\[$chain\]"]
    lappend scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {0.10 * $clk_period}] $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# APB and the pclk scan chain
set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out
# The pclk chain's ports take the scan ports' shares of the pclk period, as chains 0 to 15 do of clk's
set_input_delay {*}$apb_outside -max [expr {0.10 * $pclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max [expr {0.50 * $pclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Resets
# rst_n and presetn assert asynchronously at the pins and reach only the two flip-flops of their
# reset synchronizers, the only ones with an asynchronous clear. Bound that wire to one core
# period, and drop hold (removal), since the release is synchronized behind these flip-flops.
set_max_delay $clk_period -from [get_ports rst_n] -to [get_cells {u_core_reset.*}]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $clk_period -from [get_ports presetn] -to [get_cells {u_apb_reset.*}]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossing
# clk and pclk meet only in the handshake's levels through two-flop synchronizers and in the APB
# reset's copy on clk (u_apb_reset_core, cleared from u_apb_reset), and the data beside each
# request is held until it is acknowledged. Bound every path between
# the domains to one core period, so the held data settles well before the synchronized
# request, and drop hold between the unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

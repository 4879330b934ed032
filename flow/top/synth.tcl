# rfe_top synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the registered copies of the reset and the row settings apart
# Each copy drives only its own unit or slice row; merged, they would fan out across the die again.
yosys proc
flatten
select -set replica_wires w:slice_rst_n w:ingress_rst_n w:distributor_rst_n w:dispatch_rst_n w:completion_rst_n w:release_rst_n w:register_rst_n w:ingress_open w:dispatch_open w:completion_open w:u_apb_regs.row_sa_write w:u_apb_regs.row_sa_row w:u_apb_regs.row_sa_wdata w:u_apb_regs.row_age_interval
setattr -set keep 1 @replica_wires {%ci1:+[Q]} @replica_wires %d

# Elaborate and optimize flat, with Kogge-Stone carry logic for every adder
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run :fine -extra-map $carry_map
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $carry_map
chformal -remove
delete t:\$print

# Name registers after the RTL, so that equivalence and the SDC find them
renames -wire
opt -purge

# Map latches. Adders are left to ABC: the kit's half and full adder cells chain into ripple
# carries, which made the 32-bit event counters 2 ns long.
techmap -map $::env(LATCH_MAP_FILE)

# Gate each register bank that shares an enable. The test enable is tied low here and joined
# to scan_en when the scan flip-flops go in.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map flip-flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

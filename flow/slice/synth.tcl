# rfe_slice synthesis

# Read the design as ORFS canonicalized it
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map the flip-flop arrays (the queues' entries) to registers word by word
# before the generic flow can merge their words into wide ones: each register
# then keeps its RTL name, entry[i][bit], which the rtl check of sign-off
# matches (run slice_route_r4: 512 registers unmatched after widening).
yosys proc
opt_clean
memory -nowiden

# Elaborate and optimize flat
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map adders when a map is given
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Gate clocks per register bank
# SE is tied low here and moved to scan_en when the flops are swapped for scan flops.
clockgate -pos $::env(SLICE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE

# Map flops, then logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

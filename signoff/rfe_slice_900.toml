# Ntcheu-RFE slice, 900 MHz revision: sign-off settings for the ECO database
include = "signoff/rfe_slice.limits.toml"
design = "designs/rfe_slice.json"
patience = 3

[vars]
odb = "build/rfe_slice_900/final/rfe_slice.odb"
gds = "build/rfe_slice_900/final/rfe_slice.gds"

# The ECO changes no logic, so the base's synthesized netlist stays the reference
[files]
synth = "build/rfe_slice/synth/rfe_slice.v"
odb = "$odb"
gds = "$gds"

# The workload that gives the power runs clk at the revision's period
[power]
workload = "test=one_sa +period_ns=1.111"

# The base constraints at 1111 ps, then the setup uncertainty of 34.5 ps
[[mode]]
name = "func"
sdc = ["constraints/rfe_slice.func.sdc", "eco/rfe_slice_900.func.sdc"]
vars = { CLK_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rfe_slice.shift.sdc"]

# What the ECO may not change against the signed-off base
[frozen]
start = "build/rfe_slice/final/rfe_slice.odb"
keep = ["ports", "pins", "outline", "logic", "clock_tree"]

# Scan outputs leave a lockup latch at the falling edge: in shift mode the slice keeps 60% of
# the period and the top's 4 ns link to the next chain has the rest
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Slice ports: the top owns 60% of the period outside every slice pin
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The revision's clock
[[goal]]
figure = "period_ns"
max = 1.111

# At most 3% of the base's 64,732 logic cells added, resized or moved
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / 64732"
max = 3.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, transparent while clk is low, so that the next block on the chain captures the bit after the edge"

[[allow]]
what = "constant_output"
names = ["dsp_data[67]", "dsp_data[70]", "dsp_data[71]",
         "dsp_data[83]", "dsp_data[84]", "dsp_data[85]", "dsp_data[86]", "dsp_data[87]", "dsp_data[88]", "dsp_data[89]",
         "dsp_data[90]", "dsp_data[91]", "dsp_data[92]", "dsp_data[93]", "dsp_data[94]", "dsp_data[95]", "dsp_data[96]",
         "dsp_data[97]", "dsp_data[98]", "dsp_data[99]", "dsp_data[100]", "dsp_data[101]", "dsp_data[102]", "dsp_data[103]",
         "dsp_data[104]", "dsp_data[105]", "dsp_data[106]", "dsp_data[107]", "dsp_data[108]", "dsp_data[109]", "dsp_data[110]",
         "dsp_data[111]", "dsp_data[112]", "dsp_data[113]", "dsp_data[114]", "dsp_data[115]", "dsp_data[116]", "dsp_data[117]",
         "dsp_data[118]", "dsp_data[119]", "dsp_data[120]", "dsp_data[121]", "dsp_data[122]", "dsp_data[123]", "dsp_data[124]",
         "dsp_data[125]", "dsp_data[126]", "dsp_data[127]", "rel_data[71]"]
reason = "reserved bits of the dispatch descriptor (67, 71:70, 127:83) and of the release word (71), driven as zero (interface specification, Dispatch descriptor and Release word)"

[[allow]]
what = "unread_input"
names = ["cpl0_data[8]", "cpl0_data[9]", "cpl0_data[10]", "cpl0_data[14]", "cpl0_data[15]",
         "cpl1_data[8]", "cpl1_data[9]", "cpl1_data[10]", "cpl1_data[14]", "cpl1_data[15]",
         "ing0_data[55]", "ing0_data[111]", "ing1_data[55]", "ing1_data[111]",
         "sa_wdata[61]", "sa_wdata[62]", "sa_wdata[63]"]
reason = "the completion tag's slice bits (10:8), which the top has already used to pick the slice, and the reserved bits of the completion word (15:14) and of the ingress descriptor (55, 111); the install's valid and gen bits (63:61), which the slice sets itself (interface specification, Completion word, Ingress descriptor, Registers and High-water row)"

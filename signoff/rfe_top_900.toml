# Ntcheu-RFE top, 900 MHz revision: sign-off settings for the ECO database
include = ["signoff/rfe_top.limits.toml", "signoff/rfe_top.bumps.toml"]
design = "designs/rfe_top.json"
patience = 4

# The revision's database and GDS, with the slice revision's views and GDS
[vars]
odb = "build/rfe_top_900/final/rfe_top.odb"
gds = "build/rfe_top_900/final/rfe_top.gds"
slice_views = "build/rfe_slice_900/views"
slice_gds = "build/rfe_slice_900/final/rfe_slice.gds"

# The ECO changes no logic, so the base's final netlist stays the reference
[files]
synth = "build/rfe_top/final/rfe_top.v"
odb = "$odb"
gds = "$gds"

# The workload that gives the power runs clk at the revision's period
[power]
workload = "test=workload +period_ns=1.111"

# The base constraints at 1111 ps, then the setup uncertainty of 34.5 ps
[[mode]]
name = "func"
sdc = ["constraints/rfe_top.func.sdc", "eco/rfe_top_900.func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rfe_top.shift.sdc"]

# What the ECO may not change against the base
# placement is the only key that sees the slices' places, and it holds every cell of the base
# where it stands, so the round resizes a cell only where its new outline fits and places only
# the cells that it adds.
[frozen]
start = "build/rfe_top/final/rfe_top.odb"
keep = ["ports", "pins", "outline", "logic", "clock_tree", "placement"]

# The revision's clock
[[goal]]
figure = "period_ns"
max = 1.111

# At most 3% of the base's 78,663 logic cells added, resized or moved. The count is that of run
# top-route-15's final netlist (taps, fill, decaps and the eight slices left out); set it again
# from the base database that the round starts from.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / 78663"
max = 3.0

# SLVT is held to 25% of the cells by scripts/slice/measure.tcl on the final database, under
# top_900_slvt_pct in signoff/pending

[[macro]]
name = "rfe_slice"
lef = "$slice_views/rfe_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/rfe_slice_slow.lib", typical = "$slice_views/rfe_slice_typical.lib", fast = "$slice_views/rfe_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The base's final netlist already holds the chains, so equivalence compares them too
[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flip-flops are swapped in and chains stitched after synthesis of the RTL; the chains reach each slice's scan_in pins, which reach only scan inputs that scan_en = 0 deselects inside the slice"

# The APB side and the core meet only through two-flop handshakes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.reset_n"]
reason = "core reset pin, asserted asynchronously and released through the two-flop reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta", "u_apb_reset.reset_n"]
reason = "APB reset pin, asserted asynchronously and released through the two-flop reset synchronizer u_apb_reset"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.reset_n"]
to = ["u_apb_reset_core.meta", "u_apb_reset_core.reset_n"]
reason = "the APB side's synchronized reset, carried to clk through the two-flop reset synchronizer u_apb_reset_core, asserted with it and released two clk edges later; the register block takes no APB request while its output is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack", "u_apb_regs.busy", "u_apb_regs.reload", "u_apb_regs.req_count", "u_apb_regs.req_sa", "u_apb_regs.req_settings"]
reason = "request, acknowledge and busy levels of the APB handshake, each through a two-flop synchronizer (rfe_sync2, or rfe_sync2_busy for busy, which reads busy in reset) into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.sa_write_reg", "u_apb_regs.sa_data", "u_apb_regs.sa_number", "u_apb_regs.key_reg",
        "u_apb_regs.credit_reg", "u_apb_regs.count_index", "u_apb_regs.age_reg", "u_apb_regs.response"]
reason = "held data of the APB handshake: the settings, SA command and counter index written on pclk are taken on clk when the synchronized request arrives, and the response on pclk when the synchronized acknowledge arrives; the sender holds them until the handshake completes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of the pclk scan chain, transparent while its clock is low, so that the tester or the next chain captures the bit after the edge"

[[allow]]
what = "constant_output"
names = ["dsp0_data[67]", "dsp0_data[70]", "dsp0_data[71]", "dsp0_data[83]", "dsp0_data[84]", "dsp0_data[85]", "dsp0_data[86]", "dsp0_data[87]",
         "dsp0_data[88]", "dsp0_data[89]", "dsp0_data[90]", "dsp0_data[91]", "dsp0_data[92]", "dsp0_data[93]", "dsp0_data[94]", "dsp0_data[95]",
         "dsp0_data[96]", "dsp0_data[97]", "dsp0_data[98]", "dsp0_data[99]", "dsp0_data[100]", "dsp0_data[101]", "dsp0_data[102]", "dsp0_data[103]",
         "dsp0_data[104]", "dsp0_data[105]", "dsp0_data[106]", "dsp0_data[107]", "dsp0_data[108]", "dsp0_data[109]", "dsp0_data[110]", "dsp0_data[111]",
         "dsp0_data[112]", "dsp0_data[113]", "dsp0_data[114]", "dsp0_data[115]", "dsp0_data[116]", "dsp0_data[117]", "dsp0_data[118]", "dsp0_data[119]",
         "dsp0_data[120]", "dsp0_data[121]", "dsp0_data[122]", "dsp0_data[123]", "dsp0_data[124]", "dsp0_data[125]", "dsp0_data[126]", "dsp0_data[127]",
         "dsp0_data[192]", "dsp0_data[193]", "dsp0_data[194]", "dsp0_data[195]", "dsp0_data[196]", "dsp0_data[197]", "dsp0_data[198]", "dsp0_data[199]",
         "dsp0_data[200]", "dsp0_data[201]", "dsp0_data[202]", "dsp0_data[203]", "dsp0_data[204]", "dsp0_data[205]", "dsp0_data[206]", "dsp0_data[207]",
         "dsp0_data[208]", "dsp0_data[209]", "dsp0_data[210]", "dsp0_data[211]", "dsp0_data[212]", "dsp0_data[213]", "dsp0_data[214]", "dsp0_data[215]",
         "dsp0_data[216]", "dsp0_data[217]", "dsp0_data[218]", "dsp0_data[219]", "dsp0_data[220]", "dsp0_data[221]", "dsp0_data[222]", "dsp0_data[223]",
         "dsp0_data[224]", "dsp0_data[225]", "dsp0_data[226]", "dsp0_data[227]", "dsp0_data[228]", "dsp0_data[229]", "dsp0_data[230]", "dsp0_data[231]",
         "dsp0_data[232]", "dsp0_data[233]", "dsp0_data[234]", "dsp0_data[235]", "dsp0_data[236]", "dsp0_data[237]", "dsp0_data[238]", "dsp0_data[239]",
         "dsp0_data[240]", "dsp0_data[241]", "dsp0_data[242]", "dsp0_data[243]", "dsp0_data[244]", "dsp0_data[245]", "dsp0_data[246]", "dsp0_data[247]",
         "dsp0_data[248]", "dsp0_data[249]", "dsp0_data[250]", "dsp0_data[251]", "dsp0_data[252]", "dsp0_data[253]", "dsp0_data[254]", "dsp0_data[255]",
         "dsp1_data[67]", "dsp1_data[70]", "dsp1_data[71]", "dsp1_data[83]", "dsp1_data[84]", "dsp1_data[85]", "dsp1_data[86]", "dsp1_data[87]",
         "dsp1_data[88]", "dsp1_data[89]", "dsp1_data[90]", "dsp1_data[91]", "dsp1_data[92]", "dsp1_data[93]", "dsp1_data[94]", "dsp1_data[95]",
         "dsp1_data[96]", "dsp1_data[97]", "dsp1_data[98]", "dsp1_data[99]", "dsp1_data[100]", "dsp1_data[101]", "dsp1_data[102]", "dsp1_data[103]",
         "dsp1_data[104]", "dsp1_data[105]", "dsp1_data[106]", "dsp1_data[107]", "dsp1_data[108]", "dsp1_data[109]", "dsp1_data[110]", "dsp1_data[111]",
         "dsp1_data[112]", "dsp1_data[113]", "dsp1_data[114]", "dsp1_data[115]", "dsp1_data[116]", "dsp1_data[117]", "dsp1_data[118]", "dsp1_data[119]",
         "dsp1_data[120]", "dsp1_data[121]", "dsp1_data[122]", "dsp1_data[123]", "dsp1_data[124]", "dsp1_data[125]", "dsp1_data[126]", "dsp1_data[127]",
         "dsp1_data[192]", "dsp1_data[193]", "dsp1_data[194]", "dsp1_data[195]", "dsp1_data[196]", "dsp1_data[197]", "dsp1_data[198]", "dsp1_data[199]",
         "dsp1_data[200]", "dsp1_data[201]", "dsp1_data[202]", "dsp1_data[203]", "dsp1_data[204]", "dsp1_data[205]", "dsp1_data[206]", "dsp1_data[207]",
         "dsp1_data[208]", "dsp1_data[209]", "dsp1_data[210]", "dsp1_data[211]", "dsp1_data[212]", "dsp1_data[213]", "dsp1_data[214]", "dsp1_data[215]",
         "dsp1_data[216]", "dsp1_data[217]", "dsp1_data[218]", "dsp1_data[219]", "dsp1_data[220]", "dsp1_data[221]", "dsp1_data[222]", "dsp1_data[223]",
         "dsp1_data[224]", "dsp1_data[225]", "dsp1_data[226]", "dsp1_data[227]", "dsp1_data[228]", "dsp1_data[229]", "dsp1_data[230]", "dsp1_data[231]",
         "dsp1_data[232]", "dsp1_data[233]", "dsp1_data[234]", "dsp1_data[235]", "dsp1_data[236]", "dsp1_data[237]", "dsp1_data[238]", "dsp1_data[239]",
         "dsp1_data[240]", "dsp1_data[241]", "dsp1_data[242]", "dsp1_data[243]", "dsp1_data[244]", "dsp1_data[245]", "dsp1_data[246]", "dsp1_data[247]",
         "dsp1_data[248]", "dsp1_data[249]", "dsp1_data[250]", "dsp1_data[251]", "dsp1_data[252]", "dsp1_data[253]", "dsp1_data[254]", "dsp1_data[255]",
         "rel0_data[71]", "rel0_data[80]", "rel0_data[81]", "rel0_data[82]", "rel0_data[83]", "rel0_data[84]", "rel0_data[85]", "rel0_data[86]",
         "rel0_data[87]", "rel0_data[88]", "rel0_data[89]", "rel0_data[90]", "rel0_data[91]", "rel0_data[92]", "rel0_data[93]", "rel0_data[94]",
         "rel0_data[95]", "rel0_data[96]", "rel0_data[97]", "rel0_data[98]", "rel0_data[99]", "rel0_data[100]", "rel0_data[101]", "rel0_data[102]",
         "rel0_data[103]", "rel0_data[104]", "rel0_data[105]", "rel0_data[106]", "rel0_data[107]", "rel0_data[108]", "rel0_data[109]", "rel0_data[110]",
         "rel0_data[111]", "rel0_data[112]", "rel0_data[113]", "rel0_data[114]", "rel0_data[115]", "rel0_data[116]", "rel0_data[117]", "rel0_data[118]",
         "rel0_data[119]", "rel0_data[120]", "rel0_data[121]", "rel0_data[122]", "rel0_data[123]", "rel0_data[124]", "rel0_data[125]", "rel0_data[126]",
         "rel0_data[127]", "rel1_data[71]", "rel1_data[80]", "rel1_data[81]", "rel1_data[82]", "rel1_data[83]", "rel1_data[84]", "rel1_data[85]",
         "rel1_data[86]", "rel1_data[87]", "rel1_data[88]", "rel1_data[89]", "rel1_data[90]", "rel1_data[91]", "rel1_data[92]", "rel1_data[93]",
         "rel1_data[94]", "rel1_data[95]", "rel1_data[96]", "rel1_data[97]", "rel1_data[98]", "rel1_data[99]", "rel1_data[100]", "rel1_data[101]",
         "rel1_data[102]", "rel1_data[103]", "rel1_data[104]", "rel1_data[105]", "rel1_data[106]", "rel1_data[107]", "rel1_data[108]", "rel1_data[109]",
         "rel1_data[110]", "rel1_data[111]", "rel1_data[112]", "rel1_data[113]", "rel1_data[114]", "rel1_data[115]", "rel1_data[116]", "rel1_data[117]",
         "rel1_data[118]", "rel1_data[119]", "rel1_data[120]", "rel1_data[121]", "rel1_data[122]", "rel1_data[123]", "rel1_data[124]", "rel1_data[125]",
         "rel1_data[126]", "rel1_data[127]"]
reason = "reserved bits of the dispatch descriptor (67, 71:70, 127:83, 255:192) and of the release word (71, 127:80), driven as zero (interface specification, Dispatch descriptor and Release word)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "cpl0_data[48]", "cpl0_data[49]", "cpl0_data[50]", "cpl0_data[51]", "cpl0_data[52]", "cpl0_data[53]",
         "cpl0_data[54]", "cpl0_data[55]", "cpl0_data[56]", "cpl0_data[57]", "cpl0_data[58]", "cpl0_data[59]", "cpl0_data[60]", "cpl0_data[61]",
         "cpl0_data[62]", "cpl0_data[63]", "cpl1_data[48]", "cpl1_data[49]", "cpl1_data[50]", "cpl1_data[51]", "cpl1_data[52]", "cpl1_data[53]",
         "cpl1_data[54]", "cpl1_data[55]", "cpl1_data[56]", "cpl1_data[57]", "cpl1_data[58]", "cpl1_data[59]", "cpl1_data[60]", "cpl1_data[61]",
         "cpl1_data[62]", "cpl1_data[63]", "ing0_data[144]", "ing0_data[145]", "ing0_data[146]", "ing0_data[147]", "ing0_data[148]", "ing0_data[149]",
         "ing0_data[150]", "ing0_data[151]", "ing0_data[152]", "ing0_data[153]", "ing0_data[154]", "ing0_data[155]", "ing0_data[156]", "ing0_data[157]",
         "ing0_data[158]", "ing0_data[159]", "ing1_data[144]", "ing1_data[145]", "ing1_data[146]", "ing1_data[147]", "ing1_data[148]", "ing1_data[149]",
         "ing1_data[150]", "ing1_data[151]", "ing1_data[152]", "ing1_data[153]", "ing1_data[154]", "ing1_data[155]", "ing1_data[156]", "ing1_data[157]",
         "ing1_data[158]", "ing1_data[159]"]
reason = "the byte-address bits of the APB word address (1:0), and the reserved bits of the completion word (63:48) and of the ingress descriptor (159:144) (interface specification, Registers, Completion word and Ingress descriptor)"

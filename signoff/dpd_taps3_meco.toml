# Sign-off of interface version 2 on the derivative dpd_taps3, taken as a
# metal-only change on the spare cells of its database. The patched RTL and
# bench come from make v2, the kit copy from make latekit.
include = "signoff/dpd_taps3_meco.limits.toml"
design = "design_taps3_meco.json"

related_clocks = [["clk", "axi_clk"]]

[vars]
build = "build/dpd_taps3_meco"

[files]
synth = "$build/synth/dpd_taps3.v"
def = "$build/route/dpd_taps3.def"
gds = "$build/route/dpd_taps3.gds"

# The late kit: banned cells removed from the libraries and LEFs, wire
# capacitance raised in the extraction rules. The SLVT sequential libraries
# are left out, because the update empties them.
[platform]
lef = ["build/latekit/lef/asap7_tech_1x_201209.lef",
       "build/latekit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/latekit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/latekit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"]

[[corner]]
name = "SS"
role = "slow"
lib = ["build/latekit/lib/NLDM/*_RVT_SS_*", "build/latekit/lib/NLDM/*_LVT_SS_*",
       "build/latekit/lib/NLDM/*_AO_SLVT_SS_*", "build/latekit/lib/NLDM/*_INVBUF_SLVT_SS_*",
       "build/latekit/lib/NLDM/*_OA_SLVT_SS_*", "build/latekit/lib/NLDM/*_SIMPLE_SLVT_SS_*"]
rcx = "build/latekit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/latekit/lib/NLDM/*_RVT_TT_*", "build/latekit/lib/NLDM/*_LVT_TT_*",
       "build/latekit/lib/NLDM/*_AO_SLVT_TT_*", "build/latekit/lib/NLDM/*_INVBUF_SLVT_TT_*",
       "build/latekit/lib/NLDM/*_OA_SLVT_TT_*", "build/latekit/lib/NLDM/*_SIMPLE_SLVT_TT_*"]
rcx = "build/latekit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/latekit/lib/NLDM/*_RVT_FF_*", "build/latekit/lib/NLDM/*_LVT_FF_*",
       "build/latekit/lib/NLDM/*_AO_SLVT_FF_*", "build/latekit/lib/NLDM/*_INVBUF_SLVT_FF_*",
       "build/latekit/lib/NLDM/*_OA_SLVT_FF_*", "build/latekit/lib/NLDM/*_SIMPLE_SLVT_FF_*"]
rcx = "build/latekit/rcx_patterns.rules"

# What the change may not touch
[frozen]
start = "build/dpd_taps3/route/dpd_taps3.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: the base cells, fill, pins, outline and clock tree stay as signed off, and the patch is drawn from spare cells and wired on M1 to M5. One net that the patch taps, u_dpd.u_combiner._00074_ (total_real[18]), runs on M6 in the base, and the router routes a net with wire above its top layer anew, so V5 and M6 change too"

[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the synchronizers stay out of the scan chains, so shift sees the same structure"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and window word is 32 bits wide, so address bits 1:0 are ignored, as the interface specifies"

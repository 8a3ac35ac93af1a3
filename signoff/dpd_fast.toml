# Sign-off of the faster speed grade dpd_fast: interface version 2 at two taps
# per branch and 1,228.80 MHz, built flat on the late kit from synthesis on in
# the block's outline. The patched RTL comes from make v2, the kit copy from
# make latekit.
include = "signoff/dpd_fast.limits.toml"
design = "design_fast.json"

related_clocks = [["clk", "axi_clk"]]

[vars]
build = "build/dpd_fast"

[files]
synth = "$build/synth/dpd.v"
def = "$build/route/dpd.def"
gds = "$build/route/dpd.gds"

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

# A chip slot planned for the block takes the faster grade, so the ports,
# pins, pin order and outline are the block's routed layout's.
[frozen]
start = "build/route/dpd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the faster grade goes into a chip slot planned for dpd, with no change to the chip's floorplan"

[[mode]]
name = "func"
sdc = ["constraints/dpd_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_fast_shift.sdc"]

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

# Sign-off of the block dpd, flat, in functional and scan-shift modes
include = "signoff/dpd.limits.toml"
design = "design.json"

# clk and axi_clk come from one source, axi_clk divided by two outside the block
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/dpd.v"
def = "build/route/dpd.def"
gds = "build/route/dpd.gds"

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

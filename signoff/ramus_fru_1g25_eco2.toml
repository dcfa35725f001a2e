include = "signoff/ramus_fru_1g25.limits.toml"
name = "ramus_fru_1g25_eco2"
design = "build/eco2/src/design.json"

# axi_aclk is clk divided by two outside the block, so the two clocks have a fixed phase.
related_clocks = [["core_clk", "axi_clk"]]

# The reference of the change is the synthesis of the patched sources.
[files]
synth = "build/eco2/1_synth/ramus_fru.v"
def = "build/eco2/final/ramus_fru.def"
gds = "build/eco2/final/ramus_fru.gds"

# The change is made in metal alone on release 1.3's final layout: every cell, its place and
# orientation, and fill stay, and only signal wiring on M1 to M7 changes. M8, M9 and the vias that
# join them to M7 carry the supply mesh and stay as they are.
[frozen]
start = "build/spares/final/ramus_fru.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change that takes spare cells of release 1.3's base"

# Every port faces a neighbour block in the channel: a BUFx4 drives each input, and each output sees
# a BUFx4 input (0.5 fF) behind about 20 um of M4 or M5 wire (3.5 fF).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/ramus_fru_1g25.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/ramus_fru.scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[[macro]]
name = "fakeram_256x64"

# The register port decodes bits 11:2 of each address, and no register holds a bit above 16.
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[3]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "AXI4-Lite word accesses: address bits 1:0 select bytes that the 32-bit registers take whole, and write data above bit 16 has no register"

# rst_n is asserted asynchronously and released through the two-stage synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and reaches only the reset synchronizer"

# ECO BOUNDS
# From the trial of the ECO stage on the spare base: no cell added, removed, resized or moved, and
# only the change's own nets routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27

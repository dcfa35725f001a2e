include = "signoff/ramus_fru_compact.limits.toml"
name = "ramus_fru_compact"
design = "build/compact/src/design.json"

# axi_aclk is clk divided by two outside the block, so the two clocks have a fixed phase. In the
# shift mode both clock ports run at 10 ns from the tester, rising together.
related_clocks = [["core_clk", "axi_clk"], ["scan_axi_clk", "scan_clk"]]

# The derivative is release 1.4's function at release 1.0's clocks, synthesized from release 1.4's
# patched sources and laid out anew, with the spare base's spare cells, in a die 10% smaller. Its
# outline, pin positions and abstract are its own, so no layout is frozen.
[files]
synth = "build/compact/1_synth/ramus_fru.v"
def = "build/compact/final/ramus_fru.def"
gds = "build/compact/final/ramus_fru.gds"

# Every port faces a neighbour block in the channel: a BUFx4 drives each input, and each output sees
# a BUFx4 input (0.5 fF) behind about 20 um of M4 or M5 wire (3.5 fF).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/ramus_fru_compact.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/ramus_fru_compact.scan.sdc"]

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

# The shift mode times scan_en, so its capture paths are searched too, and no scan mux bypasses the
# reset synchronizer there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["scan"]
reason = "in the shift mode too the core reset reaches only the reset synchronizer, whose two flops are not scan flops"

include = "signoff/ramus_fru.limits.toml"
design = "design.json"

# axi_aclk is clk divided by two outside the block, so the two clocks have a fixed phase.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/1_synth/ramus_fru.v"
def = "build/flow/6_place.def"

# Every port faces a neighbour block in the channel: a BUFx4 drives each input, and each output sees
# a BUFx4 input (0.5 fF) behind about 20 um of M4 or M5 wire (3.5 fF).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/ramus_fru.func.sdc"]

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

kind = "block"
kit = "asap7"

# Twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM reading every cycle
[power]
macro_mw.fakeram_256x64 = 3.5

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.055]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "scan_axi_clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# TILE INPUT AND PIXEL OUTPUT PORTS
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# WEST EDGE, AND EVERY PORT IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["func", "scan"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Throughput in Gpixel/s, strip overlap included
[[goal]]
figure = "pixel_rate_gpix_s"
value = "bench_pixels_per_cycle / period_clk_ns"
min = 2.1

# Row-buffer read to output port in cycles
[[goal]]
figure = "bench_read_to_output_cycles"
min = 13
max = 13

# Sustained output rate at 3 lanes, pixels a cycle over whole rows
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.95

# The derivative's outline: 10% below release 1.0's die of 32,918 um2, at 4:1
[[goal]]
figure = "die_area_um2"
max = 29600

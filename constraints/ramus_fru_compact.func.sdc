# CORE CLOCK
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI CLOCK
# axi_aclk is clk divided by two outside the block and rises with every other core_clk edge, so the
# two clocks are timed together and paths between them are single-cycle paths.
create_clock -name axi_clk -period 1818 -waveform {0 909} [get_ports axi_aclk]
set_clock_uncertainty -setup 55 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# CLOCK PIN SKEW
# The level above may deliver axi_aclk up to 40 ps early or late against clk at the pins. Paths
# between the two clocks keep that much more margin than each clock's own uncertainty gives them.
set_clock_uncertainty -setup 95 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 48 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 67 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# TEST CONTROLS
# Scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/ramus_fru.ports.sdc
source /opt/signoff/sdc.tcl

# TILE INPUT
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 410 [get_ports {tile_valid tile_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {tile_valid tile_data[*]}]
set_output_delay {*}$core -max 410 [get_ports tile_ready]
set_output_delay {*}$core -min 0 [get_ports tile_ready]

# PIXEL OUTPUT
set_input_delay {*}$core -max 365 [get_ports pix_ready]
set_input_delay {*}$core -min 0 [get_ports pix_ready]
set_output_delay {*}$core -max 365 [get_ports {pix_valid pix_data[*] pix_sync}]
set_output_delay {*}$core -min 0 [get_ports {pix_valid pix_data[*] pix_sync}]

# REGISTER PORT AND WEST EDGE
set axi [at_mean_arrival axi_clk]
set west_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready axi_aresetn scan_en test_mode scan_in[*]}]
set west_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq scan_out[*]}]
set_input_delay {*}$axi -max 900 $west_inputs
set_input_delay {*}$axi -min 0 $west_inputs
set_output_delay {*}$axi -max 900 $west_outputs
set_output_delay {*}$axi -min 0 $west_outputs

# CORE RESET
# rst_n is asserted asynchronously and reaches only the two flops of the reset synchronizer. The
# bound keeps that net short. No hold check applies to an asynchronous input.
set_max_delay 450 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SHIFT CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

create_clock -name scan_axi_clk -period 10000 [get_ports axi_aclk]
set_clock_uncertainty -setup 55 [get_clocks scan_axi_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_axi_clk]

# TEST CONTROLS
# Test mode holds every clock gate open, so the gated flops shift too. It is a static control, set
# before the first shift edge and held through the test, so it starts no timed path. Scan enable is
# timed as a port of this mode, into every scan flop's SE pin, in both its shift and capture values.
set_case_analysis 1 [get_ports test_mode]

source constraints/ramus_fru.ports.sdc
source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS AND CHAINS
set core [at_mean_arrival scan_clk]
set core_inputs [get_ports {tile_valid tile_data[*] pix_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {tile_ready pix_valid pix_data[*] pix_sync scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 900 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 900 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI CLOCK PORTS AND CHAIN
set axi [at_mean_arrival scan_axi_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready axi_aresetn scan_in[15]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq scan_out[15]}]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan_en and test_mode also reach the AXI flops and clock gates.
set_input_delay {*}$axi -max 900 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$axi -min 0 -add_delay [get_ports {scan_en test_mode}]

# CORE RESET
# rst_n is asserted asynchronously and reaches only the two flops of the reset synchronizer. The
# bound keeps that net short. No hold check applies to an asynchronous input.
set_max_delay 450 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The splice sits between core and AXI flops, so it is sized for one core cycle.
create_clock -name core_clk -period 909
set_input_delay -clock core_clk 300 [all_inputs]
set_output_delay -clock core_clk 100 [all_outputs]

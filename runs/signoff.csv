name,figure,value
ramus_fru,bench_pixels_per_cycle,2.793
ramus_fru,bench_read_to_output_cycles,13
ramus_fru,cell_area_um2,10661.8
ramus_fru,core_area_um2,31948
ramus_fru,die_area_um2,32917.8
ramus_fru,excepted_endpoints,8
ramus_fru,exceptions,8
ramus_fru,hold_slack_ns,0.005525
ramus_fru,max_delays_ns,0.45
ramus_fru,period_ns,0.909
ramus_fru,pixel_rate_gpix_s,3.07261
ramus_fru,power_mw,111.738
ramus_fru,setup_slack_ns,0.073028
ramus_fru,synth_cells,51253
ramus_fru,timed_endpoints,71326
ramus_fru,wire_length_um,659640

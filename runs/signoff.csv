name,figure,value
ramus_fru,bench_pixels_per_cycle,2.96
ramus_fru,bench_read_to_output_cycles,13
ramus_fru,bench_strip_pixels_per_cycle,2.927
ramus_fru,cell_area_um2,11472.6
ramus_fru,core_area_um2,31948
ramus_fru,die_area_um2,32917.8
ramus_fru,excepted_endpoints,8
ramus_fru,exceptions,8
ramus_fru,hold_slack_ns,0.006075
ramus_fru,max_delays_ns,0.45
ramus_fru,period_ns,0.909
ramus_fru,pixel_rate_gpix_s,3.25633
ramus_fru,power_mw,112.623
ramus_fru,setup_slack_ns,0.028265
ramus_fru,synth_cells,55211
ramus_fru,timed_endpoints,80256
ramus_fru,wire_length_um,651716
ramus_fru_1g25,bench_pixels_per_cycle,2.96
ramus_fru_1g25,bench_read_to_output_cycles,13
ramus_fru_1g25,bench_strip_pixels_per_cycle,2.927
ramus_fru_1g25,cell_area_um2,11432.4
ramus_fru_1g25,core_area_um2,31948
ramus_fru_1g25,die_area_um2,32917.8
ramus_fru_1g25,excepted_endpoints,8
ramus_fru_1g25,exceptions,8
ramus_fru_1g25,hold_slack_ns,0.005533
ramus_fru_1g25,max_delays_ns,0.45
ramus_fru_1g25,period_ns,0.8
ramus_fru_1g25,pixel_rate_gpix_s,3.7
ramus_fru_1g25,power_mw,127.846
ramus_fru_1g25,setup_slack_ns,0.019807
ramus_fru_1g25,synth_cells,54856
ramus_fru_1g25,timed_endpoints,80256
ramus_fru_1g25,wire_length_um,647993
ramus_fru_1g25_eco2,bench_pixels_per_cycle,2.96
ramus_fru_1g25_eco2,bench_read_to_output_cycles,13
ramus_fru_1g25_eco2,bench_strip_pixels_per_cycle,2.927
ramus_fru_1g25_eco2,cell_area_um2,11578.2
ramus_fru_1g25_eco2,core_area_um2,31948
ramus_fru_1g25_eco2,die_area_um2,32917.8
ramus_fru_1g25_eco2,excepted_endpoints,8
ramus_fru_1g25_eco2,exceptions,8
ramus_fru_1g25_eco2,hold_slack_ns,0.004484
ramus_fru_1g25_eco2,max_delays_ns,0.45
ramus_fru_1g25_eco2,period_ns,0.8
ramus_fru_1g25_eco2,pixel_rate_gpix_s,3.7
ramus_fru_1g25_eco2,power_mw,127.96
ramus_fru_1g25_eco2,setup_slack_ns,0.019222
ramus_fru_1g25_eco2,synth_cells,54979
ramus_fru_1g25_eco2,timed_endpoints,80440
ramus_fru_1g25_eco2,wire_length_um,642227
ramus_fru_1g25_spares,bench_pixels_per_cycle,2.96
ramus_fru_1g25_spares,bench_read_to_output_cycles,13
ramus_fru_1g25_spares,bench_strip_pixels_per_cycle,2.927
ramus_fru_1g25_spares,cell_area_um2,11578.2
ramus_fru_1g25_spares,core_area_um2,31948
ramus_fru_1g25_spares,die_area_um2,32917.8
ramus_fru_1g25_spares,excepted_endpoints,8
ramus_fru_1g25_spares,exceptions,8
ramus_fru_1g25_spares,hold_slack_ns,0.004484
ramus_fru_1g25_spares,max_delays_ns,0.45
ramus_fru_1g25_spares,period_ns,0.8
ramus_fru_1g25_spares,pixel_rate_gpix_s,3.7
ramus_fru_1g25_spares,power_mw,127.96
ramus_fru_1g25_spares,setup_slack_ns,0.019218
ramus_fru_1g25_spares,synth_cells,54856
ramus_fru_1g25_spares,timed_endpoints,80436
ramus_fru_1g25_spares,wire_length_um,642076
ramus_fru_compact,bench_pixels_per_cycle,2.96
ramus_fru_compact,bench_read_to_output_cycles,13
ramus_fru_compact,bench_strip_pixels_per_cycle,2.927
ramus_fru_compact,cell_area_um2,11613.2
ramus_fru_compact,core_area_um2,28622.5
ramus_fru_compact,die_area_um2,29541.3
ramus_fru_compact,excepted_endpoints,8
ramus_fru_compact,exceptions,7
ramus_fru_compact,hold_slack_ns,0.006168
ramus_fru_compact,max_delays_ns,0.45
ramus_fru_compact,period_ns,0.909
ramus_fru_compact,pixel_rate_gpix_s,3.25633
ramus_fru_compact,power_mw,112.16
ramus_fru_compact,setup_slack_ns,0.017284
ramus_fru_compact,synth_cells,55181
ramus_fru_compact,timed_endpoints,100106
ramus_fru_compact,wire_length_um,633384
ramus_fru_eco1,bench_pixels_per_cycle,2.96
ramus_fru_eco1,bench_read_to_output_cycles,13
ramus_fru_eco1,bench_strip_pixels_per_cycle,2.927
ramus_fru_eco1,cell_area_um2,11485.7
ramus_fru_eco1,core_area_um2,31948
ramus_fru_eco1,die_area_um2,32917.8
ramus_fru_eco1,excepted_endpoints,8
ramus_fru_eco1,exceptions,8
ramus_fru_eco1,hold_slack_ns,0.006169
ramus_fru_eco1,max_delays_ns,0.45
ramus_fru_eco1,period_ns,0.909
ramus_fru_eco1,pixel_rate_gpix_s,3.25633
ramus_fru_eco1,power_mw,112.637
ramus_fru_eco1,setup_slack_ns,0.018203
ramus_fru_eco1,synth_cells,54858
ramus_fru_eco1,timed_endpoints,80256
ramus_fru_eco1,wire_length_um,653351

name,figure,value
tcd_tile,bench_adc_latency_cycles,6
tcd_tile,bench_decoder_latency_cycles,19
tcd_tile,bench_gbps_per_port,1
tcd_tile,cell_area_um2,1.04794e+06
tcd_tile,core_area_um2,1.53524e+06
tcd_tile,die_area_um2,1.55668e+06
tcd_tile,excepted_endpoints,14
tcd_tile,exceptions,8
tcd_tile,hold_slack_ns,0.032217
tcd_tile,max_delays_ns,8
tcd_tile,period_ns,8
tcd_tile,power_mw,77.5688
tcd_tile,setup_slack_ns,-1.04965
tcd_tile,synth_cells,64066
tcd_tile,timed_endpoints,24085
tcd_tile,wire_length_um,3.81411e+06
tcd_top,bench_adc_latency_cycles,6
tcd_top,bench_decoder_latency_cycles,19
tcd_top,bench_gbps_per_port,1
tcd_top,cell_area_um2,854813
tcd_top,core_area_um2,8.57666e+06
tcd_top,die_area_um2,8.68537e+06
tcd_top,excepted_endpoints,4963
tcd_top,exceptions,18
tcd_top,hold_slack_ns,0.028212
tcd_top,max_delays_ns,8
tcd_top,period_ns,8
tcd_top,power_mw,384.051
tcd_top,setup_slack_ns,0.245882
tcd_top,synth_cells,32407
tcd_top,timed_endpoints,33101
tcd_top,wire_length_um,4.15075e+06

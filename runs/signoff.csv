name,figure,value
tcd_tile,bench_adc_latency_cycles,6
tcd_tile,bench_decoder_latency_cycles,17
tcd_tile,bench_gbps_per_port,1
tcd_tile,cell_area_um2,1.0202e+06
tcd_tile,core_area_um2,1.5164e+06
tcd_tile,die_area_um2,1.5377e+06
tcd_tile,excepted_endpoints,14
tcd_tile,exceptions,8
tcd_tile,hold_slack_ns,0.033956
tcd_tile,max_delays_ns,8
tcd_tile,period_ns,8
tcd_tile,power_mw,76.165
tcd_tile,setup_slack_ns,-0.78111
tcd_tile,synth_cells,62532
tcd_tile,timed_endpoints,23155
tcd_tile,wire_length_um,3.43294e+06
tcd_top,bench_adc_latency_cycles,6
tcd_top,bench_decoder_latency_cycles,17
tcd_top,bench_gbps_per_port,1
tcd_top,cell_area_um2,843867
tcd_top,core_area_um2,8.04144e+06
tcd_top,die_area_um2,8.14774e+06
tcd_top,excepted_endpoints,4963
tcd_top,exceptions,18
tcd_top,hold_slack_ns,0.063211
tcd_top,max_delays_ns,8
tcd_top,period_ns,8
tcd_top,power_mw,379.893
tcd_top,setup_slack_ns,0.221533
tcd_top,synth_cells,33358
tcd_top,timed_endpoints,33057
tcd_top,wire_length_um,3.72423e+06

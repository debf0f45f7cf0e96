name,figure,value
nbe_array,bench_cycles,4119
nbe_array,bench_latency_cycles,42
nbe_array,bench_latency_pipeline_cycles,36
nbe_array,bench_latency_stalled_cycles,64
nbe_array,bench_pairs_per_cycle,12
nbe_array,bench_pairs_per_cycle_streaming,9.8097
nbe_array,bench_tiles,12
nbe_array,cell_area_um2,9983.28
nbe_array,core_area_um2,327302
nbe_array,die_area_um2,332501
nbe_array,excepted_endpoints,1184
nbe_array,exceptions,7
nbe_array,gpairs_per_s,12.7524
nbe_array,hold_slack_ns,0.005039
nbe_array,max_delays_ns,6.823
nbe_array,pairs_per_tile_cycle,1
nbe_array,period_ns,0.941
nbe_array,power_mw,282.3
nbe_array,setup_slack_ns,0.011175
nbe_array,synth_cells,38442
nbe_array,timed_endpoints,62008
nbe_array,wire_length_um,1.70668e+06
nbe_tile,bench_cycles,3566
nbe_tile,cell_area_um2,10622
nbe_tile,core_area_um2,16656.2
nbe_tile,die_area_um2,17020.1
nbe_tile,excepted_endpoints,0
nbe_tile,exceptions,1
nbe_tile,hold_slack_ns,0.008931
nbe_tile,period_ns,0.941
nbe_tile,power_mw,18.0211
nbe_tile,setup_slack_ns,0.014913
nbe_tile,synth_cells,70311
nbe_tile,timed_endpoints,33624
nbe_tile,wire_length_um,271313

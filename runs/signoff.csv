name,figure,value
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

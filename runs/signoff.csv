name,figure,value
cpr,bench_symbols_per_cycle,48
cpr,cell_area_um2,6871.85
cpr,core_area_um2,68743
cpr,die_area_um2,68743
cpr,excepted_endpoints,768
cpr,exceptions,16
cpr,hold_slack_ns,0.009818
cpr,max_delays_ns,18.2407
cpr,period_ns,0.7407
cpr,power_mw,204.516
cpr,setup_slack_ns,0.034187
cpr,synth_cells,25992
cpr,timed_endpoints,45738
cpr,wire_length_um,638454
cpr_1400,bench_symbols_per_cycle,48
cpr_1400,cell_area_um2,6871.85
cpr_1400,core_area_um2,68743
cpr_1400,die_area_um2,68743
cpr_1400,excepted_endpoints,768
cpr_1400,exceptions,16
cpr_1400,hold_slack_ns,0.009818
cpr_1400,max_delays_ns,18.2143
cpr_1400,period_ns,0.7143
cpr_1400,power_mw,214.889
cpr_1400,setup_slack_ns,0.007787
cpr_1400,synth_cells,25992
cpr_1400,timed_endpoints,45738
cpr_1400,wire_length_um,638454
cpr_eco,bench_symbols_per_cycle,48
cpr_eco,cell_area_um2,6891.37
cpr_eco,core_area_um2,68743
cpr_eco,die_area_um2,68743
cpr_eco,excepted_endpoints,768
cpr_eco,exceptions,16
cpr_eco,hold_slack_ns,0.001361
cpr_eco,max_delays_ns,18.2407
cpr_eco,period_ns,0.7407
cpr_eco,power_mw,203.17
cpr_eco,setup_slack_ns,0.007397
cpr_eco,synth_cells,27068
cpr_eco,timed_endpoints,45738
cpr_eco,wire_length_um,646132
cpr_tile,bench_symbols_per_cycle,48
cpr_tile,cell_area_um2,2355.01
cpr_tile,core_area_um2,2951.05
cpr_tile,die_area_um2,3079.53
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.014888
cpr_tile,period_ns,0.7407
cpr_tile,power_mw,4.93823
cpr_tile,setup_slack_ns,0.019526
cpr_tile,synth_cells,14054
cpr_tile,timed_endpoints,8036
cpr_tile,wire_length_um,61493
cpr_tile_1400,bench_symbols_per_cycle,48
cpr_tile_1400,cell_area_um2,2355.01
cpr_tile_1400,core_area_um2,2951.05
cpr_tile_1400,die_area_um2,3079.53
cpr_tile_1400,excepted_endpoints,0
cpr_tile_1400,exceptions,2
cpr_tile_1400,hold_slack_ns,0.014888
cpr_tile_1400,period_ns,0.7143
cpr_tile_1400,power_mw,5.23787
cpr_tile_1400,setup_slack_ns,0.001046
cpr_tile_1400,synth_cells,14054
cpr_tile_1400,timed_endpoints,8036
cpr_tile_1400,wire_length_um,61493

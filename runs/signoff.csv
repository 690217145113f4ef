name,figure,value
cpr,bench_symbols_per_cycle,48
cpr,cell_area_um2,7146.18
cpr,core_area_um2,81289.7
cpr,die_area_um2,81289.7
cpr,excepted_endpoints,768
cpr,exceptions,16
cpr,hold_slack_ns,0.013773
cpr,max_delays_ns,18.2407
cpr,period_ns,0.7407
cpr,power_mw,236.962
cpr,setup_slack_ns,-0.004051
cpr,synth_cells,25780
cpr,timed_endpoints,45716
cpr,wire_length_um,658185
cpr_tile,bench_symbols_per_cycle,48
cpr_tile,cell_area_um2,2255.35
cpr_tile,core_area_um2,2951.05
cpr_tile,die_area_um2,3079.53
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.016434
cpr_tile,period_ns,0.7407
cpr_tile,power_mw,4.72978
cpr_tile,setup_slack_ns,0.005979
cpr_tile,synth_cells,13720
cpr_tile,timed_endpoints,7964
cpr_tile,wire_length_um,58762.2

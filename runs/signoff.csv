name,figure,value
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

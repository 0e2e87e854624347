name,figure,value
sdd,bench_decision_cycles,26
sdd,bench_set_cycles,228
sdd,cell_area_um2,770141
sdd,core_area_um2,3.69124e+06
sdd,die_area_um2,5.51784e+06
sdd,excepted_endpoints,348
sdd,exceptions,8
sdd,hold_slack_ns,0.087953
sdd,max_delays_ns,19.23
sdd,period_ns,12.82
sdd,power_mw,95.2275
sdd,setup_slack_ns,0.850937
sdd,synth_cells,48970
sdd,timed_endpoints,53973
sdd,wire_length_um,3.64769e+06

name,figure,value
sdd,bench_decision_cycles,26
sdd,bench_set_cycles,228
sdd,cell_area_um2,785353
sdd,core_area_um2,3.76061e+06
sdd,die_area_um2,5.59117e+06
sdd,excepted_endpoints,418
sdd,exceptions,8
sdd,hold_slack_ns,0.084882
sdd,max_delays_ns,19.23
sdd,period_ns,12.82
sdd,power_mw,97.2421
sdd,setup_slack_ns,0.92218
sdd,synth_cells,49037
sdd,timed_endpoints,54045
sdd,wire_length_um,4.00552e+06
sdd_respin,bench_decision_cycles,26
sdd_respin,bench_set_cycles,228
sdd_respin,cell_area_um2,785353
sdd_respin,core_area_um2,3.76061e+06
sdd_respin,die_area_um2,5.59117e+06
sdd_respin,excepted_endpoints,418
sdd_respin,exceptions,8
sdd_respin,hold_slack_ns,0.084882
sdd_respin,max_delays_ns,19.23
sdd_respin,period_ns,12.82
sdd_respin,power_mw,97.2445
sdd_respin,setup_slack_ns,0.92218
sdd_respin,synth_cells,48844
sdd_respin,timed_endpoints,54047
sdd_respin,wire_length_um,4.00973e+06

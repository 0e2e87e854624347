name,figure,value
sdd,bench_decision_cycles,26
sdd,bench_set_cycles,228
sdd,cell_area_um2,779606
sdd,core_area_um2,5.37875e+06
sdd,die_area_um2,5.59117e+06
sdd,excepted_endpoints,418
sdd,exceptions,8
sdd,hold_slack_ns,0.055001
sdd,max_delays_ns,19.23
sdd,period_ns,12.82
sdd,power_mw,96.9473
sdd,setup_slack_ns,0.838828
sdd,synth_cells,49037
sdd,timed_endpoints,54127
sdd,wire_length_um,4.03328e+06
sdd6,bench_decision_cycles,26
sdd6,bench_dropped_sets,0
sdd6,bench_pass_cycles,275
sdd6,bench_set_spacing,278
sdd6,bench_sustained_sets,505
sdd6,cell_area_um2,730556
sdd6,core_area_um2,4.44495e+06
sdd6,die_area_um2,4.65735e+06
sdd6,excepted_endpoints,430
sdd6,exceptions,8
sdd6,hold_slack_ns,0.095477
sdd6,max_delays_ns,19.23
sdd6,period_ns,12.82
sdd6,power_mw,79.5515
sdd6,setup_slack_ns,0.545015
sdd6,synth_cells,45806
sdd6,timed_endpoints,50783
sdd6,wire_length_um,3.45179e+06
sdd6_84,bench_decision_cycles,26
sdd6_84,bench_dropped_sets,0
sdd6_84,bench_pass_cycles,275
sdd6_84,bench_set_spacing,278
sdd6_84,bench_sustained_sets,505
sdd6_84,cell_area_um2,728556
sdd6_84,core_area_um2,4.44495e+06
sdd6_84,die_area_um2,4.65735e+06
sdd6_84,excepted_endpoints,430
sdd6_84,exceptions,8
sdd6_84,hold_slack_ns,0.090189
sdd6_84,max_delays_ns,17.85
sdd6_84,period_ns,11.9
sdd6_84,power_mw,82.7013
sdd6_84,sample_rate_ksps,302.279
sdd6_84,setup_slack_ns,0.773386
sdd6_84,synth_cells,47161
sdd6_84,timed_endpoints,50791
sdd6_84,wire_length_um,3.45359e+06
sdd_respin,bench_change1_gates,21
sdd_respin,bench_change2_gates,22
sdd_respin,bench_change3_gates,7
sdd_respin,bench_decision_cycles,26
sdd_respin,bench_set_cycles,228
sdd_respin,cell_area_um2,779606
sdd_respin,core_area_um2,5.37875e+06
sdd_respin,die_area_um2,5.59117e+06
sdd_respin,excepted_endpoints,418
sdd_respin,exceptions,8
sdd_respin,hold_slack_ns,0.055471
sdd_respin,max_delays_ns,19.23
sdd_respin,period_ns,12.82
sdd_respin,power_mw,96.9516
sdd_respin,setup_slack_ns,0.83992
sdd_respin,synth_cells,49001
sdd_respin,timed_endpoints,54131
sdd_respin,wire_length_um,4.0397e+06

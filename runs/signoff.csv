name,figure,value
fsa,bench_cycles,14445
fsa,bench_samples_per_cycle,4
fsa,bench_settle_cycles,6594
fsa,cell_area_um2,14734.8
fsa,core_area_um2,46423.7
fsa,die_area_um2,46768
fsa,excepted_endpoints,216
fsa,exceptions,12
fsa,hold_slack_ns,0.001021
fsa,max_delays_ns,0.8
fsa,period_ns,0.888
fsa,power_mw,144.564
fsa,setup_slack_ns,0.070639
fsa,synth_cells,93936
fsa,timed_endpoints,60358
fsa,wire_length_um,647943
fsa_1200,bench_cycles,14445
fsa_1200,bench_samples_per_cycle,4
fsa_1200,bench_settle_cycles,6594
fsa_1200,cell_area_um2,14734.8
fsa_1200,core_area_um2,46423.7
fsa_1200,die_area_um2,46768
fsa_1200,excepted_endpoints,216
fsa_1200,exceptions,12
fsa_1200,hold_slack_ns,0.001021
fsa_1200,max_delays_ns,0.8
fsa_1200,period_ns,0.833
fsa_1200,setup_slack_ns,0.015639
fsa_1200,synth_cells,93936
fsa_1200,timed_endpoints,60358
fsa_1200,wire_length_um,647943
fsa_eco,bench_cycles,14317
fsa_eco,bench_samples_per_cycle,4
fsa_eco,bench_settle_cycles,6335
fsa_eco,cell_area_um2,14868
fsa_eco,core_area_um2,46423.7
fsa_eco,die_area_um2,46768
fsa_eco,excepted_endpoints,216
fsa_eco,exceptions,12
fsa_eco,hold_slack_ns,0.000247
fsa_eco,max_delays_ns,0.8
fsa_eco,period_ns,0.888
fsa_eco,power_mw,144.263
fsa_eco,setup_slack_ns,0.011173
fsa_eco,synth_cells,97427
fsa_eco,timed_endpoints,57910
fsa_eco,wire_length_um,665479

name,figure,value
fsa,bench_cycles,14317
fsa,bench_samples_per_cycle,4
fsa,bench_settle_cycles,6335
fsa,cell_area_um2,14864.9
fsa,core_area_um2,46423.7
fsa,die_area_um2,46768
fsa,excepted_endpoints,216
fsa,exceptions,12
fsa,hold_slack_ns,0.002326
fsa,max_delays_ns,0.8
fsa,period_ns,0.888
fsa,power_mw,144.26
fsa,setup_slack_ns,0.01181
fsa,synth_cells,97452
fsa,timed_endpoints,57910
fsa,wire_length_um,664438

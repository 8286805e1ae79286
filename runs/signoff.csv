name,figure,value
bbrx,bench_correlations_per_cycle,2
bbrx,bench_correlations_per_cycle_cell,2
bbrx,bench_correlations_per_cycle_jitter,2
bbrx,bench_switch_cl_to_wl_ns,6.225
bbrx,bench_switch_rows_stored,9
bbrx,bench_switch_sample_loads,108
bbrx,bench_switch_symbol_halves,1984
bbrx,bench_switch_symbol_mismatches,0
bbrx,bench_switch_wl_to_cl_ns,5.095
bbrx,bench_vector_ops_per_cycle,1
bbrx,bench_vector_ops_per_cycle_cell,1
bbrx,cell_area_um2,9539.36
bbrx,core_area_um2,32519.2
bbrx,die_area_um2,33319.4
bbrx,excepted_endpoints,2764
bbrx,exceptions,66
bbrx,hold_slack_ns,0.005574
bbrx,max_delays_ns,8.211
bbrx,period_ns,0.909
bbrx,power_mw,62.3502
bbrx,setup_slack_ns,0.042657
bbrx,synth_cells,55127
bbrx,timed_endpoints,69371
bbrx,wire_length_um,485362

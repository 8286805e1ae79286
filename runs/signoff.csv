name,figure,value
bbrx,bench_complex_taps_per_cycle,32
bbrx,bench_complex_taps_per_cycle_cell,32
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
bbrx24,bench_complex_taps_per_cycle,48
bbrx24,bench_complex_taps_per_cycle_cell,48
bbrx24,bench_correlations_per_cycle,2
bbrx24,bench_correlations_per_cycle_cell,2
bbrx24,bench_correlations_per_cycle_jitter,2
bbrx24,bench_switch_cl_to_wl_ns,4.975
bbrx24,bench_switch_rows_stored,9
bbrx24,bench_switch_sample_loads,94
bbrx24,bench_switch_symbol_halves,2200
bbrx24,bench_switch_symbol_mismatches,0
bbrx24,bench_switch_wl_to_cl_ns,5.745
bbrx24,bench_vector_ops_per_cycle,1
bbrx24,bench_vector_ops_per_cycle_cell,1
bbrx24,cell_area_um2,10486
bbrx24,core_area_um2,34709.6
bbrx24,die_area_um2,35536.1
bbrx24,excepted_endpoints,2956
bbrx24,exceptions,66
bbrx24,hold_slack_ns,0.008319
bbrx24,max_delays_ns,8.211
bbrx24,period_ns,0.909
bbrx24,power_mw,63.6032
bbrx24,setup_slack_ns,0.029859
bbrx24,synth_cells,58617
bbrx24,timed_endpoints,79097
bbrx24,wire_length_um,517562
bbrx24_eco1,bench_complex_taps_per_cycle,48
bbrx24_eco1,bench_complex_taps_per_cycle_cell,48
bbrx24_eco1,bench_correlations_per_cycle,2
bbrx24_eco1,bench_correlations_per_cycle_cell,2
bbrx24_eco1,bench_correlations_per_cycle_jitter,2
bbrx24_eco1,bench_switch_cl_to_wl_ns,4.975
bbrx24_eco1,bench_switch_rows_stored,9
bbrx24_eco1,bench_switch_sample_loads,94
bbrx24_eco1,bench_switch_symbol_halves,2200
bbrx24_eco1,bench_switch_symbol_mismatches,0
bbrx24_eco1,bench_switch_wl_to_cl_ns,5.745
bbrx24_eco1,bench_vector_ops_per_cycle,1
bbrx24_eco1,bench_vector_ops_per_cycle_cell,1
bbrx24_eco1,cell_area_um2,10487.3
bbrx24_eco1,core_area_um2,34709.6
bbrx24_eco1,die_area_um2,35536.1
bbrx24_eco1,excepted_endpoints,2956
bbrx24_eco1,exceptions,66
bbrx24_eco1,hold_slack_ns,0.008319
bbrx24_eco1,max_delays_ns,8.211
bbrx24_eco1,period_ns,0.909
bbrx24_eco1,power_mw,63.6035
bbrx24_eco1,setup_slack_ns,0.029859
bbrx24_eco1,synth_cells,58362
bbrx24_eco1,timed_endpoints,79097
bbrx24_eco1,wire_length_um,517687
bbrx24_rev2,bench_complex_taps_per_cycle,48
bbrx24_rev2,bench_complex_taps_per_cycle_cell,48
bbrx24_rev2,bench_correlations_per_cycle,2
bbrx24_rev2,bench_correlations_per_cycle_cell,2
bbrx24_rev2,bench_correlations_per_cycle_jitter,2
bbrx24_rev2,bench_switch_cl_to_wl_count,2
bbrx24_rev2,bench_switch_cl_to_wl_ns,5.625
bbrx24_rev2,bench_switch_cuts,0
bbrx24_rev2,bench_switch_passes_per_interval,50
bbrx24_rev2,bench_switch_rows_stored,2
bbrx24_rev2,bench_switch_sample_loads,4
bbrx24_rev2,bench_switch_symbol_halves,2732
bbrx24_rev2,bench_switch_symbol_mismatches,0
bbrx24_rev2,bench_switch_wl_to_cl_count,2
bbrx24_rev2,bench_switch_wl_to_cl_ns,5.327
bbrx24_rev2,bench_vector_ops_per_cycle,1
bbrx24_rev2,bench_vector_ops_per_cycle_cell,1
bbrx24_rev2,cell_area_um2,10572.2
bbrx24_rev2,core_area_um2,34709.6
bbrx24_rev2,die_area_um2,35536.1
bbrx24_rev2,excepted_endpoints,2962
bbrx24_rev2,exceptions,66
bbrx24_rev2,hold_slack_ns,0.009072
bbrx24_rev2,max_delays_ns,8.211
bbrx24_rev2,period_ns,0.909
bbrx24_rev2,power_mw,63.9795
bbrx24_rev2,setup_slack_ns,0.031296
bbrx24_rev2,synth_cells,58633
bbrx24_rev2,timed_endpoints,79211
bbrx24_rev2,wire_length_um,535119
bbrx_eco1,bench_complex_taps_per_cycle,32
bbrx_eco1,bench_complex_taps_per_cycle_cell,32
bbrx_eco1,bench_correlations_per_cycle,2
bbrx_eco1,bench_correlations_per_cycle_cell,2
bbrx_eco1,bench_correlations_per_cycle_jitter,2
bbrx_eco1,bench_switch_cl_to_wl_count,2
bbrx_eco1,bench_switch_cl_to_wl_ns,5.925
bbrx_eco1,bench_switch_cuts,0
bbrx_eco1,bench_switch_passes_per_interval,50
bbrx_eco1,bench_switch_rows_stored,2
bbrx_eco1,bench_switch_sample_loads,4
bbrx_eco1,bench_switch_symbol_halves,2188
bbrx_eco1,bench_switch_symbol_mismatches,0
bbrx_eco1,bench_switch_wl_to_cl_count,2
bbrx_eco1,bench_switch_wl_to_cl_ns,6.033
bbrx_eco1,bench_vector_ops_per_cycle,1
bbrx_eco1,bench_vector_ops_per_cycle_cell,1
bbrx_eco1,cell_area_um2,9566.77
bbrx_eco1,core_area_um2,32519.2
bbrx_eco1,die_area_um2,33319.4
bbrx_eco1,excepted_endpoints,2770
bbrx_eco1,exceptions,66
bbrx_eco1,hold_slack_ns,0.009493
bbrx_eco1,max_delays_ns,8.211
bbrx_eco1,period_ns,0.909
bbrx_eco1,power_mw,62.1342
bbrx_eco1,setup_slack_ns,0.030796
bbrx_eco1,synth_cells,55168
bbrx_eco1,timed_endpoints,69485
bbrx_eco1,wire_length_um,493366

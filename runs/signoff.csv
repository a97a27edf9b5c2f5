name,figure,value
rae,bench_credit_loop_updates_per_cycle,1
rae,bench_cycles,6498
rae,bench_fill_recovery_read_again_cycles,50
rae,bench_hot_fill_cycles_per_update,4
rae,bench_hot_fill_late_cycles_per_update,4
rae,bench_random_line_updates_per_cycle,0.792
rae,bench_resident_latency_cycles,18
rae,bench_same_line_cycles_per_update,4
rae,bench_slice_cycles_per_update,4
rae,bench_slice_one_line_cycles_per_update,4
rae,bench_spread_updates_per_cycle,1
rae,bench_workload_end_ns,2592.6
rae,bench_workload_start_ns,786.7
rae,cell_area_um2,12096.3
rae,core_area_um2,107870
rae,die_area_um2,110767
rae,excepted_endpoints,0
rae,exceptions,2
rae,hold_slack_ns,0.003783
rae,period_ns,1.111
rae,power_mw,177.942
rae,setup_slack_ns,-0.105034
rae,synth_cells,53336
rae,timed_endpoints,82234
rae,wire_length_um,1.0646e+06
rae_slice,bench_credit_loop_updates_per_cycle,1
rae_slice,bench_cycles,6498
rae_slice,bench_fill_recovery_read_again_cycles,50
rae_slice,bench_hot_fill_cycles_per_update,4
rae_slice,bench_hot_fill_late_cycles_per_update,4
rae_slice,bench_random_line_updates_per_cycle,0.792
rae_slice,bench_resident_latency_cycles,18
rae_slice,bench_same_line_cycles_per_update,4
rae_slice,bench_slice_cycles_per_update,4
rae_slice,bench_slice_one_line_cycles_per_update,4
rae_slice,bench_spread_updates_per_cycle,1
rae_slice,bench_workload_end_ns,2592.6
rae_slice,bench_workload_start_ns,786.7
rae_slice,cell_area_um2,5767.76
rae_slice,core_area_um2,10629
rae_slice,die_area_um2,11097.8
rae_slice,excepted_endpoints,0
rae_slice,exceptions,2
rae_slice,hold_slack_ns,0.002925
rae_slice,period_ns,1.111
rae_slice,power_mw,22.9171
rae_slice,setup_slack_ns,0.0056
rae_slice,synth_cells,40650
rae_slice,timed_endpoints,27496
rae_slice,wire_length_um,236896

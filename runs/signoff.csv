name,figure,value
tpf,bench_metadata_gap_min_cycles,12
tpf,bench_misses_per_kcycle,1001
tpf,bench_prefetches_per_kcycle,1001
tpf,bench_window_end_ns,73762
tpf,bench_window_start_ns,8762
tpf,cell_area_um2,11684.7
tpf,core_area_um2,38236.2
tpf,die_area_um2,39991.1
tpf,excepted_endpoints,15018
tpf,exceptions,20
tpf,hold_slack_ns,0.004814
tpf,max_delays_ns,3.238
tpf,period_ns,1.25
tpf,power_mw,49.5829
tpf,setup_slack_ns,0.006512
tpf,synth_cells,68779
tpf,timed_endpoints,61674
tpf,wire_length_um,750021

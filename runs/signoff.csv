name,figure,value
tlb_slice,bench_cycles,15063
tlb_slice,bench_hit_latency_cycles,8
tlb_slice,bench_lookups_per_kcycle,4000
tlb_slice,bench_shootdown_sweep_cycles,522
tlb_slice,bench_window_end_ns,15021
tlb_slice,bench_window_start_ns,11021
tlb_slice,cell_area_um2,4337.7
tlb_slice,core_area_um2,12404.4
tlb_slice,die_area_um2,12902.1
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,2
tlb_slice,hold_slack_ns,0.010379
tlb_slice,period_ns,1
tlb_slice,power_mw,48.9825
tlb_slice,setup_slack_ns,0.007143
tlb_slice,synth_cells,25011
tlb_slice,timed_endpoints,21888
tlb_slice,wire_length_um,239284
tlb_slice_a1,bench_cycles,15063
tlb_slice_a1,bench_hit_latency_cycles,8
tlb_slice_a1,bench_lookups_per_kcycle,4000
tlb_slice_a1,bench_shootdown_sweep_cycles,522
tlb_slice_a1,bench_window_end_ns,15021
tlb_slice_a1,bench_window_start_ns,11021
tlb_slice_a1,cell_area_um2,4337.7
tlb_slice_a1,core_area_um2,12404.4
tlb_slice_a1,die_area_um2,12902.1
tlb_slice_a1,excepted_endpoints,0
tlb_slice_a1,exceptions,2
tlb_slice_a1,hold_slack_ns,0.010379
tlb_slice_a1,period_ns,1
tlb_slice_a1,power_mw,48.9825
tlb_slice_a1,setup_slack_ns,0.007143
tlb_slice_a1,synth_cells,25320
tlb_slice_a1,timed_endpoints,21888
tlb_slice_a1,wire_length_um,239309
tlb_unit,bench_cycles,15063
tlb_unit,bench_hit_latency_cycles,8
tlb_unit,bench_lookups_per_kcycle,4000
tlb_unit,bench_shootdown_sweep_cycles,522
tlb_unit,bench_window_end_ns,15021
tlb_unit,bench_window_start_ns,11021
tlb_unit,cell_area_um2,6980.83
tlb_unit,core_area_um2,75134.8
tlb_unit,die_area_um2,76403.9
tlb_unit,excepted_endpoints,80
tlb_unit,exceptions,7
tlb_unit,hold_slack_ns,0.004012
tlb_unit,multicycles,19
tlb_unit,period_ns,1
tlb_unit,power_mw,216.635
tlb_unit,setup_slack_ns,0.002751
tlb_unit,synth_cells,34572
tlb_unit,timed_endpoints,39140
tlb_unit,wire_length_um,555268

name,figure,value
sjf_reorder,bench_build_keys_per_kcycle,1000
sjf_reorder,bench_build_long_idle_cycles,0
sjf_reorder,bench_build_long_keys_per_100kcycle,100000
sjf_reorder,bench_build_long_keys_per_kcycle,1000
sjf_reorder,bench_cycles,4558
sjf_reorder,bench_rows_per_kcycle,1847
sjf_reorder,cell_area_um2,1666.58
sjf_reorder,core_area_um2,4336.62
sjf_reorder,die_area_um2,4625.77
sjf_reorder,excepted_endpoints,0
sjf_reorder,exceptions,2
sjf_reorder,hold_slack_ns,0.010226
sjf_reorder,period_ns,0.909
sjf_reorder,power_mw,43.2642
sjf_reorder,setup_slack_ns,0.028639
sjf_reorder,synth_cells,10607
sjf_reorder,timed_endpoints,6900
sjf_reorder,wire_length_um,125734
sjf_slice,bench_build_keys_per_kcycle,1000
sjf_slice,bench_build_long_idle_cycles,0
sjf_slice,bench_build_long_keys_per_100kcycle,100000
sjf_slice,bench_build_long_keys_per_kcycle,1000
sjf_slice,bench_cycles,4558
sjf_slice,bench_rows_per_kcycle,1847
sjf_slice,cell_area_um2,7288.34
sjf_slice,core_area_um2,34680.6
sjf_slice,die_area_um2,35501.1
sjf_slice,excepted_endpoints,0
sjf_slice,exceptions,2
sjf_slice,hold_slack_ns,0.010017
sjf_slice,period_ns,0.909
sjf_slice,power_mw,95.0992
sjf_slice,setup_slack_ns,0.023231
sjf_slice,synth_cells,38123
sjf_slice,timed_endpoints,43528
sjf_slice,wire_length_um,672251
sjf_slice_eco,bench_build_keys_per_kcycle,1000
sjf_slice_eco,bench_build_long_idle_cycles,0
sjf_slice_eco,bench_build_long_keys_per_100kcycle,100000
sjf_slice_eco,bench_build_long_keys_per_kcycle,1000
sjf_slice_eco,bench_cycles,4558
sjf_slice_eco,bench_rows_per_kcycle,1847
sjf_slice_eco,cell_area_um2,7299.8
sjf_slice_eco,core_area_um2,34680.6
sjf_slice_eco,die_area_um2,35501.1
sjf_slice_eco,eco_cells_added_or_moved,131
sjf_slice_eco,excepted_endpoints,0
sjf_slice_eco,exceptions,2
sjf_slice_eco,hold_slack_ns,0.009981
sjf_slice_eco,period_ns,0.909
sjf_slice_eco,power_mw,95.1304
sjf_slice_eco,setup_slack_ns,0.01604
sjf_slice_eco,synth_cells,39032
sjf_slice_eco,timed_endpoints,43532
sjf_slice_eco,wire_length_um,674188
sjf_top,bench_build_keys_per_kcycle,975
sjf_top,bench_cycles,4580
sjf_top,bench_rows_per_kcycle,1830
sjf_top,cell_area_um2,6543.15
sjf_top,core_area_um2,179530
sjf_top,die_area_um2,181696
sjf_top,excepted_endpoints,546
sjf_top,exceptions,16
sjf_top,hold_slack_ns,0.002831
sjf_top,max_delays_ns,5.909
sjf_top,period_ns,0.909
sjf_top,power_mw,437.498
sjf_top,setup_slack_ns,0.028707
sjf_top,synth_cells,24808
sjf_top,timed_endpoints,48427
sjf_top,wire_length_um,290983
sjf_top_eco,bench_build_keys_per_kcycle,1000
sjf_top_eco,bench_build_long_idle_cycles,0
sjf_top_eco,bench_build_long_keys_per_100kcycle,100000
sjf_top_eco,bench_build_long_keys_per_kcycle,1000
sjf_top_eco,bench_cycles,4558
sjf_top_eco,bench_rows_per_kcycle,1847
sjf_top_eco,cell_area_um2,7695.25
sjf_top_eco,core_area_um2,179530
sjf_top_eco,die_area_um2,181696
sjf_top_eco,excepted_endpoints,546
sjf_top_eco,exceptions,16
sjf_top_eco,hold_slack_ns,0.009377
sjf_top_eco,max_delays_ns,5.909
sjf_top_eco,period_ns,0.909
sjf_top_eco,power_mw,440.66
sjf_top_eco,setup_slack_ns,0.010779
sjf_top_eco,synth_cells,30152
sjf_top_eco,timed_endpoints,58623
sjf_top_eco,wire_length_um,396270

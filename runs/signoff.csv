name,figure,value
rfe_slice,bench_packet_interval_cycles,3
rfe_slice,cell_area_um2,10457.7
rfe_slice,core_area_um2,28724.2
rfe_slice,die_area_um2,29471.7
rfe_slice,excepted_endpoints,0
rfe_slice,exceptions,2
rfe_slice,hold_slack_ns,0.003718
rfe_slice,period_ns,1.149
rfe_slice,power_mw,39.938
rfe_slice,setup_slack_ns,0.00686
rfe_slice,synth_cells,55689
rfe_slice,timed_endpoints,54148
rfe_slice,wire_length_um,650831
rfe_slice_900,bench_packet_interval_cycles,3
rfe_slice_900,cell_area_um2,10459.7
rfe_slice_900,core_area_um2,28724.2
rfe_slice_900,die_area_um2,29471.7
rfe_slice_900,eco_changed_pct,0.352221
rfe_slice_900,excepted_endpoints,0
rfe_slice_900,exceptions,2
rfe_slice_900,hold_slack_ns,0.004429
rfe_slice_900,period_ns,1.111
rfe_slice_900,power_mw,40.7594
rfe_slice_900,setup_slack_ns,0.003328
rfe_slice_900,synth_cells,55689
rfe_slice_900,timed_endpoints,54148
rfe_slice_900,wire_length_um,650814
rfe_top,bench_descriptors_per_cycle,2
rfe_top,bench_dispatch_latency_cycles,15
rfe_top,bench_held_port_release_per_cycle,0.468
rfe_top,bench_one_slice_descriptors_per_cycle,0.3327
rfe_top,bench_window_end_ns,8983.2
rfe_top,bench_window_start_ns,6223.2
rfe_top,cell_area_um2,14008
rfe_top,core_area_um2,450080
rfe_top,die_area_um2,450532
rfe_top,excepted_endpoints,5216
rfe_top,exceptions,23
rfe_top,hold_slack_ns,-0.003339
rfe_top,max_delays_ns,6.149
rfe_top,period_ns,1.149
rfe_top,power_mw,340.852
rfe_top,setup_slack_ns,-0.209159
rfe_top,synth_cells,47471
rfe_top,timed_endpoints,67077
rfe_top,wire_length_um,3.14961e+06

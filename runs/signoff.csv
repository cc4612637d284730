name,figure,value
qsch_slice,bench_cycles,12609
qsch_slice,bench_loaded_dispatch_per_cycle,1
qsch_slice,bench_power_window_end_ns,9362.4
qsch_slice,bench_power_window_start_ns,5470.4
qsch_slice,bench_single_slice_dispatch_per_cycle,0.25
qsch_slice,cell_area_um2,5791.42
qsch_slice,core_area_um2,17515.2
qsch_slice,die_area_um2,18139.9
qsch_slice,excepted_endpoints,0
qsch_slice,exceptions,2
qsch_slice,hold_slack_ns,0.010754
qsch_slice,period_ns,1.111
qsch_slice,power_mw,35.2551
qsch_slice,setup_slack_ns,0.036452
qsch_slice,synth_cells,35667
qsch_slice,timed_endpoints,29254
qsch_slice,wire_length_um,317027
qsch_slice_revb,bench_cycles,12609
qsch_slice_revb,bench_loaded_dispatch_per_cycle,1
qsch_slice_revb,bench_power_window_end_ns,9362.4
qsch_slice_revb,bench_power_window_start_ns,5470.4
qsch_slice_revb,bench_single_slice_dispatch_per_cycle,0.25
qsch_slice_revb,cell_area_um2,5801.63
qsch_slice_revb,core_area_um2,17515.2
qsch_slice_revb,die_area_um2,18139.9
qsch_slice_revb,eco_cells_added_moved,320
qsch_slice_revb,eco_cells_moved,0
qsch_slice_revb,eco_cells_removed,206
qsch_slice_revb,eco_cells_resized,0
qsch_slice_revb,eco_nets_rerouted,992
qsch_slice_revb,excepted_endpoints,0
qsch_slice_revb,exceptions,2
qsch_slice_revb,hold_slack_ns,0.010105
qsch_slice_revb,period_ns,1.111
qsch_slice_revb,power_mw,35.2862
qsch_slice_revb,setup_slack_ns,0.025247
qsch_slice_revb,synth_cells,35986
qsch_slice_revb,timed_endpoints,29258
qsch_slice_revb,wire_length_um,319268
qsch_top,bench_cycles,12609
qsch_top,bench_loaded_dispatch_per_cycle,1
qsch_top,bench_power_window_end_ns,9362.4
qsch_top,bench_power_window_start_ns,5470.4
qsch_top,bench_single_slice_dispatch_per_cycle,0.25
qsch_top,cell_area_um2,5371.99
qsch_top,core_area_um2,118676
qsch_top,die_area_um2,121317
qsch_top,excepted_endpoints,36
qsch_top,exceptions,10
qsch_top,hold_slack_ns,0.017552
qsch_top,max_delays_ns,1.111
qsch_top,period_ns,1.111
qsch_top,power_mw,180.528
qsch_top,setup_slack_ns,0.066389
qsch_top,synth_cells,25240
qsch_top,timed_endpoints,31988
qsch_top,wire_length_um,440803
qsch_top_revb,bench_cycles,12609
qsch_top_revb,bench_loaded_dispatch_per_cycle,1
qsch_top_revb,bench_power_window_end_ns,9362.4
qsch_top_revb,bench_power_window_start_ns,5470.4
qsch_top_revb,bench_single_slice_dispatch_per_cycle,0.25
qsch_top_revb,cell_area_um2,5371.99
qsch_top_revb,core_area_um2,118676
qsch_top_revb,die_area_um2,121317
qsch_top_revb,excepted_endpoints,36
qsch_top_revb,exceptions,10
qsch_top_revb,hold_slack_ns,0.017552
qsch_top_revb,max_delays_ns,1.111
qsch_top_revb,period_ns,1.111
qsch_top_revb,power_mw,180.528
qsch_top_revb,setup_slack_ns,0.066389
qsch_top_revb,synth_cells,25240
qsch_top_revb,timed_endpoints,31988
qsch_top_revb,wire_length_um,440803

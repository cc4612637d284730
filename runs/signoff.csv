name,figure,value
qsch_slice,bench_cycles,12577
qsch_slice,bench_loaded_dispatch_per_cycle,1
qsch_slice,bench_power_window_end_ns,9326.8
qsch_slice,bench_power_window_start_ns,5434.8
qsch_slice,bench_single_slice_dispatch_per_cycle,0.25
qsch_slice,cell_area_um2,5887.84
qsch_slice,core_area_um2,17515.2
qsch_slice,die_area_um2,18139.9
qsch_slice,excepted_endpoints,0
qsch_slice,exceptions,2
qsch_slice,hold_slack_ns,0.010178
qsch_slice,period_ns,1.111
qsch_slice,power_mw,35.3778
qsch_slice,setup_slack_ns,0.043204
qsch_slice,synth_cells,35667
qsch_slice,timed_endpoints,29254
qsch_slice,wire_length_um,317936
qsch_slice_a1,bench_cycles,12577
qsch_slice_a1,bench_loaded_dispatch_per_cycle,1
qsch_slice_a1,bench_power_window_end_ns,9326.8
qsch_slice_a1,bench_power_window_start_ns,5434.8
qsch_slice_a1,bench_single_slice_dispatch_per_cycle,0.25
qsch_slice_a1,cell_area_um2,5887.84
qsch_slice_a1,core_area_um2,17515.2
qsch_slice_a1,die_area_um2,18139.9
qsch_slice_a1,eco_cells_added_moved,0
qsch_slice_a1,eco_cells_removed,0
qsch_slice_a1,eco_cells_resized,0
qsch_slice_a1,eco_nets_rerouted,271
qsch_slice_a1,excepted_endpoints,512
qsch_slice_a1,exceptions,3
qsch_slice_a1,hold_slack_ns,0.010178
qsch_slice_a1,period_ns,1.111
qsch_slice_a1,power_mw,35.3831
qsch_slice_a1,setup_slack_ns,0.00109
qsch_slice_a1,synth_cells,35829
qsch_slice_a1,timed_endpoints,29254
qsch_slice_a1,wire_length_um,318392
qsch_slice_c,bench_cycles,12577
qsch_slice_c,bench_loaded_dispatch_per_cycle,1
qsch_slice_c,bench_power_window_end_ns,9326.8
qsch_slice_c,bench_power_window_start_ns,5434.8
qsch_slice_c,bench_single_slice_dispatch_per_cycle,0.25
qsch_slice_c,cell_area_um2,5941.99
qsch_slice_c,core_area_um2,17515.2
qsch_slice_c,die_area_um2,18139.9
qsch_slice_c,excepted_endpoints,0
qsch_slice_c,exceptions,2
qsch_slice_c,hold_slack_ns,0.012143
qsch_slice_c,logic_power_mw,4.41681
qsch_slice_c,period_ns,1.111
qsch_slice_c,power_mw,32.535
qsch_slice_c,setup_slack_ns,0.04989
qsch_slice_c,synth_cells,35648
qsch_slice_c,timed_endpoints,29316
qsch_slice_c,wire_length_um,344011
qsch_slice_revb,bench_cycles,12577
qsch_slice_revb,bench_loaded_dispatch_per_cycle,1
qsch_slice_revb,bench_power_window_end_ns,9326.8
qsch_slice_revb,bench_power_window_start_ns,5434.8
qsch_slice_revb,bench_single_slice_dispatch_per_cycle,0.25
qsch_slice_revb,cell_area_um2,5898.43
qsch_slice_revb,core_area_um2,17515.2
qsch_slice_revb,die_area_um2,18139.9
qsch_slice_revb,eco_cells_added_moved,310
qsch_slice_revb,eco_cells_moved,0
qsch_slice_revb,eco_cells_removed,205
qsch_slice_revb,eco_cells_resized,0
qsch_slice_revb,eco_nets_rerouted,1061
qsch_slice_revb,excepted_endpoints,512
qsch_slice_revb,exceptions,3
qsch_slice_revb,hold_slack_ns,0.008129
qsch_slice_revb,period_ns,1.111
qsch_slice_revb,power_mw,35.4151
qsch_slice_revb,setup_slack_ns,0.001302
qsch_slice_revb,synth_cells,36006
qsch_slice_revb,timed_endpoints,29258
qsch_slice_revb,wire_length_um,320579
qsch_slice_revd,bench_cycles,12577
qsch_slice_revd,bench_loaded_dispatch_per_cycle,1
qsch_slice_revd,bench_power_window_end_ns,9326.8
qsch_slice_revd,bench_power_window_start_ns,5434.8
qsch_slice_revd,bench_single_slice_dispatch_per_cycle,0.25
qsch_slice_revd,cell_area_um2,5952.58
qsch_slice_revd,core_area_um2,17515.2
qsch_slice_revd,die_area_um2,18139.9
qsch_slice_revd,eco_cells_added_moved,317
qsch_slice_revd,eco_cells_moved,0
qsch_slice_revd,eco_cells_removed,205
qsch_slice_revd,eco_cells_resized,0
qsch_slice_revd,eco_nets_rerouted,842
qsch_slice_revd,excepted_endpoints,0
qsch_slice_revd,exceptions,2
qsch_slice_revd,hold_slack_ns,0.011532
qsch_slice_revd,period_ns,1.111
qsch_slice_revd,power_mw,32.5622
qsch_slice_revd,setup_slack_ns,0.034955
qsch_slice_revd,synth_cells,35827
qsch_slice_revd,timed_endpoints,29320
qsch_slice_revd,wire_length_um,346166
qsch_top,bench_cycles,12577
qsch_top,bench_loaded_dispatch_per_cycle,1
qsch_top,bench_power_window_end_ns,9326.8
qsch_top,bench_power_window_start_ns,5434.8
qsch_top,bench_single_slice_dispatch_per_cycle,0.25
qsch_top,cell_area_um2,5473.01
qsch_top,core_area_um2,118676
qsch_top,die_area_um2,121317
qsch_top,excepted_endpoints,36
qsch_top,exceptions,10
qsch_top,hold_slack_ns,0.020535
qsch_top,max_delays_ns,1.111
qsch_top,period_ns,1.111
qsch_top,power_mw,180.868
qsch_top,setup_slack_ns,0.074205
qsch_top,synth_cells,25507
qsch_top,timed_endpoints,31988
qsch_top,wire_length_um,447033
qsch_top_a1,bench_cycles,12577
qsch_top_a1,bench_loaded_dispatch_per_cycle,1
qsch_top_a1,bench_power_window_end_ns,9326.8
qsch_top_a1,bench_power_window_start_ns,5434.8
qsch_top_a1,bench_single_slice_dispatch_per_cycle,0.25
qsch_top_a1,cell_area_um2,5473.01
qsch_top_a1,core_area_um2,118676
qsch_top_a1,die_area_um2,121317
qsch_top_a1,excepted_endpoints,36
qsch_top_a1,exceptions,10
qsch_top_a1,hold_slack_ns,0.020547
qsch_top_a1,max_delays_ns,1.111
qsch_top_a1,period_ns,1.111
qsch_top_a1,power_mw,180.868
qsch_top_a1,setup_slack_ns,0.074205
qsch_top_a1,synth_cells,25507
qsch_top_a1,timed_endpoints,31988
qsch_top_a1,wire_length_um,447041
qsch_top_c,bench_cycles,12577
qsch_top_c,bench_loaded_dispatch_per_cycle,1
qsch_top_c,bench_power_window_end_ns,9326.8
qsch_top_c,bench_power_window_start_ns,5434.8
qsch_top_c,bench_single_slice_dispatch_per_cycle,0.25
qsch_top_c,cell_area_um2,5679.11
qsch_top_c,core_area_um2,118676
qsch_top_c,die_area_um2,121317
qsch_top_c,excepted_endpoints,36
qsch_top_c,exceptions,10
qsch_top_c,hold_slack_ns,0.010211
qsch_top_c,logic_power_mw,9.908
qsch_top_c,max_delays_ns,1.111
qsch_top_c,period_ns,1.111
qsch_top_c,power_mw,166.395
qsch_top_c,setup_slack_ns,0.066464
qsch_top_c,synth_cells,27362
qsch_top_c,timed_endpoints,34320
qsch_top_c,wire_length_um,470982
qsch_top_revb,bench_cycles,12577
qsch_top_revb,bench_loaded_dispatch_per_cycle,1
qsch_top_revb,bench_power_window_end_ns,9326.8
qsch_top_revb,bench_power_window_start_ns,5434.8
qsch_top_revb,bench_single_slice_dispatch_per_cycle,0.25
qsch_top_revb,cell_area_um2,5473.01
qsch_top_revb,core_area_um2,118676
qsch_top_revb,die_area_um2,121317
qsch_top_revb,excepted_endpoints,36
qsch_top_revb,exceptions,10
qsch_top_revb,hold_slack_ns,0.020547
qsch_top_revb,max_delays_ns,1.111
qsch_top_revb,period_ns,1.111
qsch_top_revb,power_mw,180.868
qsch_top_revb,setup_slack_ns,0.074205
qsch_top_revb,synth_cells,25507
qsch_top_revb,timed_endpoints,31988
qsch_top_revb,wire_length_um,447041
qsch_top_revd,bench_cycles,12577
qsch_top_revd,bench_loaded_dispatch_per_cycle,1
qsch_top_revd,bench_power_window_end_ns,9326.8
qsch_top_revd,bench_power_window_start_ns,5434.8
qsch_top_revd,bench_single_slice_dispatch_per_cycle,0.25
qsch_top_revd,cell_area_um2,5679.11
qsch_top_revd,core_area_um2,118676
qsch_top_revd,die_area_um2,121317
qsch_top_revd,excepted_endpoints,36
qsch_top_revd,exceptions,10
qsch_top_revd,hold_slack_ns,0.010211
qsch_top_revd,logic_power_mw,9.908
qsch_top_revd,max_delays_ns,1.111
qsch_top_revd,period_ns,1.111
qsch_top_revd,power_mw,166.503
qsch_top_revd,setup_slack_ns,0.066464
qsch_top_revd,synth_cells,27362
qsch_top_revd,timed_endpoints,34320
qsch_top_revd,wire_length_um,470982

name,figure,value
qsch_slice,bench_cycles,12541
qsch_slice,bench_loaded_dispatch_per_cycle,0.9665
qsch_slice,bench_power_window_end_ns,9362.4
qsch_slice,bench_power_window_start_ns,5470.4
qsch_slice,bench_single_slice_dispatch_per_cycle,0.2413
qsch_slice,cell_area_um2,5330.58
qsch_slice,core_area_um2,17225.4
qsch_slice,die_area_um2,18139.9
qsch_slice,excepted_endpoints,0
qsch_slice,exceptions,2
qsch_slice,hold_slack_ns,0.01031
qsch_slice,period_ns,1.111
qsch_slice,power_mw,34.701
qsch_slice,setup_slack_ns,0.051889
qsch_slice,synth_cells,31815
qsch_slice,timed_endpoints,28550
qsch_slice,wire_length_um,281119
qsch_top,bench_cycles,12541
qsch_top,bench_loaded_dispatch_per_cycle,0.9665
qsch_top,bench_power_window_end_ns,9362.4
qsch_top,bench_power_window_start_ns,5470.4
qsch_top,bench_single_slice_dispatch_per_cycle,0.2413
qsch_top,cell_area_um2,5718.74
qsch_top,core_area_um2,118676
qsch_top,die_area_um2,121317
qsch_top,excepted_endpoints,36
qsch_top,exceptions,10
qsch_top,hold_slack_ns,0.006777
qsch_top,max_delays_ns,1.111
qsch_top,period_ns,1.111
qsch_top,power_mw,178.063
qsch_top,setup_slack_ns,0.067808
qsch_top,synth_cells,28434
qsch_top,timed_endpoints,32036
qsch_top,wire_length_um,478232

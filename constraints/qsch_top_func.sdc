# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_ref -period 10000 [get_ports clk_ref]
set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_ref}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ref}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# memories with a typical view only
# The memories have typical views only, so their delays take the kit's worst
# slow-to-typical and fast-to-typical ratios of a flop and the buffers, and
# their setup checks the worst slow-to-typical ratio, as
# scripts/memory_derates.py prints them. A hold check is longest at the slow
# corner and shorter at the fast one than in the typical view, so it takes the
# slow ratio in a session of the slow corner and is left as the view gives it
# elsewhere, where a derate below one would ease it.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.67 $memories
set_timing_derate -late -cell_delay 1.60 $memories
set memory_hold_check 1.0
if { [info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) == "slow" } {
  set memory_hold_check 1.65
}
set_timing_derate -early -cell_check $memory_hold_check $memories
set_timing_derate -late -cell_check 1.77 $memories

# scan off
# scan_en is held low in functional operation. It is also the clock gates' test
# enable, so the gates are timed on their functional enables alone.
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
# The neighbours are taken to drive each input with a BUFx4 and to load each
# output with about 10 fF at the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ref_outside [at_mean_arrival clk_ref]

# ingress, from the neighbour at the notch
set_input_delay {*}$core_outside -max 444 [get_ports {ingress_valid ingress_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ingress_valid ingress_data*}]
set_output_delay {*}$core_outside -max 444 [get_ports ingress_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ingress_ready]

# dispatch, to the command engine across the die
set_input_delay {*}$core_outside -max 611 [get_ports dispatch_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dispatch_ready]
set_output_delay {*}$core_outside -max 611 [get_ports {dispatch_valid dispatch_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dispatch_valid dispatch_data*}]

# scan chains, idle
# The chains carry no data in this mode. The pins keep a tenth of the core
# period, and the rest is left to the wires to the first and last scan flops.
# Chains 0 to 18 are on clk_core, chain 19 on clk_ref.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 111 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 111 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ref_outside -max 111 [get_ports {scan_in[19]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ref_outside -max 111 [get_ports {scan_out[19]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[19]}]

# asynchronous resets
# Both resets assert asynchronously and are released through a two-stage
# synchronizer in their own domain. The assertion is bounded to one core period
# so that it reaches every synchronizer stage within a cycle, and the release
# carries no hold check because the synchronizer absorbs its timing.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_ref_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n}]

# time base into clk_core
# The Gray count and the counting flag cross from clk_ref to the first stages of
# their synchronizers in clk_core. The bound of one core period, without clock
# latency, keeps the skew between the Gray bits within the one core period that
# the decoding allows. The clocks are asynchronous, so there is no hold relation.
set time_base [get_cells {u_time_ref.gray* u_time_ref.counting*}]
set first_stages [get_cells {u_time_core.g_gray*.u_sync.stage1* u_time_core.u_counting_sync.stage1*}]
set_max_delay 1111 -ignore_clock_latency -from $time_base -to $first_stages
set_false_path -hold -from $time_base -to $first_stages

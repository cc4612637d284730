# clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.67 $memories
set_timing_derate -late -cell_delay 1.60 $memories
set memory_hold_check 1.0
if { [info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) == "slow" } {
  set memory_hold_check 1.65
}
set_timing_derate -early -cell_check $memory_hold_check $memories
set_timing_derate -late -cell_check 1.77 $memories

# scan on
# scan_en is held high for the whole shift, so every scan flop loads from its
# scan input and the clock gates stay open through their test enable.
set_case_analysis 1 [get_ports scan_en]

# boundary drive and load
# A buffer of the top drives every slice input. Each output is loaded with
# 20 fF, the top's wire of up to about 60 um along the channel to its first
# buffer, because the output buffers stand near their logic, not their pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_outputs]

# partition ports
# As in functional mode, each side of the boundary gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_n slice_id* now* pull_valid pull_tenant* upd_valid upd_queue* upd_length* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set outputs [get_ports {resp_valid resp_hit resp_queue* resp_length* upd_ready cfg_ready cfg_rvalid cfg_rdata* work* scan_out*}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Revision E, the 1 GHz speed grade of the top. The specification's limits at
# 900 MHz hold but for the core clock, the time base's skew bound of one core
# period and the memories' power at full activity, which scales with the clock
# (0.8 and 0.7 mW at 900 MHz). The port delays stay as the neighbours' own
# absolute figures.
kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 1.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 0.89
macro_mw.fakeram7_256x32 = 0.78

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_ref"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

[[goal]]
figure = "bench_loaded_dispatch_per_cycle"
min = 1.0

[[goal]]
figure = "bench_single_slice_dispatch_per_cycle"
min = 0.25

# the same L as the 900 MHz revisions, counted as its 489.456 x 247.860 um box
[[goal]]
figure = "die_area_um2"
max = 121317

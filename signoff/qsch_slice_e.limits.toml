# Revision E, the 1 GHz speed grade of the slice. The specification's limits
# at 900 MHz hold but for the clock and the memories' power at full activity,
# which scales with the clock (1.2 and 0.7 mW at 900 MHz).
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.34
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

# the same outline as the 900 MHz revisions: 155.520 x 116.640 um
[[goal]]
figure = "die_area_um2"
max = 18140

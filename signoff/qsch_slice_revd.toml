# Revision D: revision B's debt rule, brought by the same ECO onto revision C's routed slice
include = "signoff/qsch_slice.limits.toml"
design = "$revd_build/designs/qsch_slice.json"

[vars]
revd_build = "build/revd"
c_slice = "build/c/qsch_slice"

[files]
synth = "$revd_build/synth/qsch_slice.v"
def = "$revd_build/qsch_slice/final.def"
gds = "$revd_build/qsch_slice/final.gds"

[frozen]
start = "$c_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["debt_enable*"]
reason = "revision D, made on revision C's routed slice, adds the debt enable flop as a new sink of an existing leaf of the clock tree; placement is held by the goal on moved cells, since the cells of the old admission logic are removed"

[[mode]]
name = "func"
sdc = ["constraints/qsch_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsch_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the debt enable flop joins a chain in the ECO"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no slice register is wider than 21 bits, so the top bits of a configuration write are not stored; the port keeps the full word of the interface"

# the ECO's own limit on the change, with the other counts recorded beside it
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 400

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

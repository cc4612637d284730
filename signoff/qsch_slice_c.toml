include = "signoff/qsch_slice.limits.toml"
name = "$slice_name"
design = "$design_dir/qsch_slice.json"

# Revision C: A1's function with clock gates on the register groups that load
# rarely, built on every layer from its own synthesis
[vars]
slice_name = "qsch_slice_c"
design_dir = "build/c/designs"
slice_build = "build/c/qsch_slice"
synth = "build/c/qsch_slice/synth/qsch_slice.v"

[files]
synth = "$synth"
def = "$slice_build/final.def"
gds = "$slice_build/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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

# C's goals, beside the specification's limits; A1's figures from run release-1.2b
# logic power on the sustained workload, 20% below A1's 7.28 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 5.82

# no more placed cells than A1's slice (40,929, fillers and taps left out as
# there) and the 172 cells that C's repairs add to the synthesized slice under
# the same constraints (35,134 to 35,306, run record c-repairs)
[[goal]]
figure = "placed_cells"
max = 41101

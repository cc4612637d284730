include = "signoff/qsch_top.limits.toml"
name = "$top_name"
design = "$design_dir/qsch_top.json"

# Revision C's top, built on every layer from its own synthesis with C's
# slices. Revision D's top is the same layout with D's slices, and make
# signoff runs it under its own name with
#   -D top_name=qsch_top_revd -D design_dir=build/revd/designs
#   -D slice_views=build/revd/qsch_slice/abstract -D slice_gds=build/revd/qsch_slice/final.gds
#   -D slice_report=build/signoff/qsch_slice_revd/report.json -D top_gds=build/revd/qsch_top/final.gds
[vars]
top_name = "qsch_top_c"
design_dir = "build/c/designs"
slice_views = "build/c/qsch_slice/abstract"
slice_gds = "build/c/qsch_slice/final.gds"
slice_report = "build/signoff/qsch_slice_c/report.json"
top_build = "build/c/qsch_top"
top_gds = "build/c/qsch_top/final.gds"

[files]
synth = "$top_build/synth/qsch_top.v"
def = "$top_build/final.def"
gds = "$top_gds"

# each slice's power is its own sign-off run's, read from the report that
# [[macro]] qsch_slice names

[[mode]]
name = "func"
sdc = ["constraints/qsch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsch_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$top_build/views/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "qsch_slice"
lef = "$slice_views/qsch_slice.lef"
gds = "$slice_gds"
report = "$slice_report"
lib = { slow = "$slice_views/qsch_slice_slow.lib", typical = "$slice_views/qsch_slice_typical.lib", fast = "$slice_views/qsch_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_ref.gray*"]
reason = "Gray count of the time base: one bit changes per clk_ref cycle, and each bit has its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_ref.counting*"]
reason = "counting flag of the time base, synchronized on its own"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ref_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ref_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive through the shift, and the synchronizer stages shift through scan muxes"

[[allow]]
what = "unread_input"
names = ["ingress_data[52]", "ingress_data[53]", "ingress_data[54]", "ingress_data[55]", "ingress_data[56]", "ingress_data[57]", "ingress_data[58]", "ingress_data[59]"]
reason = "bits 59 to 52 of an ingress beat belong to no field of any opcode, and the interface specification has them ignored"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "dispatch_*"
modes = ["shift"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# C's goals, beside the specification's limits; A1's figures from run release-1.2b
# logic power on the sustained workload, slices left out, 20% below A1's 13.32 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.66

# no more placed cells than A1's top (35,551)
[[goal]]
figure = "placed_cells"
max = 35551

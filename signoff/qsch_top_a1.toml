include = "signoff/qsch_top.limits.toml"
name = "$top_name"
design = "$design_dir/qsch_top.json"

# Revision A1's top: the base's routed top with its pin shapes drawn to the
# edges, and revision A1's slices. Revision B's top is the same layout with
# revision B's slices, and make signoff runs it under its own name with
#   -D top_name=qsch_top_revb -D design_dir=build/revb/designs
#   -D slice_views=build/revb/qsch_slice/abstract -D slice_gds=build/revb/qsch_slice/final.gds
#   -D slice_report=build/signoff/qsch_slice_revb/report.json -D top_gds=build/revb/qsch_top/final.gds
[vars]
top_name = "qsch_top_a1"
design_dir = "build/a1/designs"
slice_views = "build/a1/qsch_slice/abstract"
slice_gds = "build/a1/qsch_slice/final.gds"
slice_report = "build/signoff/qsch_slice_a1/report.json"
top_build = "build/a1/qsch_top"
top_gds = "build/a1/qsch_top/final.gds"

# the top's logic is the base's, so its synthesis is the base's
[files]
synth = "build/qsch_top/synth/qsch_top.v"
def = "$top_build/final.def"
gds = "$top_gds"

# Only the metal and via layers change: the pins' shapes and the wires to
# them. The pins keep is left out because the shapes of the ingress pins now
# reach the notch's edge.
[frozen]
start = "build/qsch_top/final.def"
keep = ["ports", "pin_order", "outline", "netlist", "clock_tree", "placement", "base_layers"]

# each slice draws its own run's power through the top's grid (34.7 mW on the
# slice's workload, run slice-signoff-3); its views carry no power
[power]
macro_mw.qsch_slice = 35.3

[[mode]]
name = "func"
sdc = ["constraints/qsch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsch_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/qsch_top/views/fakeregfile_128x64.lef"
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

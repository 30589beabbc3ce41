include = "signoff/export_slice.limits.toml"
design = "build/b0/export_slice.json"

[files]
synth = "build/b0/export_slice/1_synth.v"
def = "build/b0/export_slice/6_final.def"
gds = "build/b0/export_slice/6_final.gds"

# ECO 2 on the routed A0 slice
[frozen]
start = "build/export_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The patch takes out the old ready logic: the cone of the two export-ready
# registers' data inputs and the buffers that drove it (ECO patch report of
# the slice, section removed). Its power grid shares M1 to M6 with signal
# wires, so the own supply-wiring check compares the grid.
except = ["remap7382", "remap7381", "remap4040", "remap4039", "remap4042", "_25173_", "remap4041"]
reason = "B0 is the A0 layout with the export-ready patch, placed and routed incrementally; the cells under except are the old ready logic that the patch removes"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 231

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/export_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/export_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Slice port budgets: the top's budget plus its port buffer and wire (45 ps
# at SS, 15 ps at FF), with the 30 ps offset between the top's clock tree and
# the slice's carried in both directions. The seq_ link leaves the top 530 ps
# for its register, repeaters over 450 um of M7 and the offset.
[[timing.port]]
name = "se_*"
input_ns = [-0.015, 0.545]
output_ns = [-0.015, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pa_*"
input_ns = [-0.015, 0.665]
output_ns = [-0.015, 0.665]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "seq_*"
input_ns = [-0.030, 0.560]
output_ns = [-0.030, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_ns = [-0.030, 0.560]
output_ns = [-0.030, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_*"
input_ns = [-0.030, 0.560]
output_ns = [-0.030, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

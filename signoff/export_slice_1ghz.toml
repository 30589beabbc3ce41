# The 1 GHz grade: B0's function, implemented afresh at a 1.0 ns core clock
include = "signoff/export_slice_1ghz.limits.toml"
design = "build/1ghz/export_slice.json"

[files]
synth = "build/1ghz/export_slice/1_synth.v"
def = "build/1ghz/export_slice/6_final.def"
gds = "build/1ghz/export_slice/6_final.gds"

# The grade drops into the chip's floorplan in place of A0 or B0, so its
# outline, ports, pin shapes and pin order are A0's; everything inside is its
# own.
[frozen]
start = "build/export_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade keeps A0's outline, ports and pins, and is placed and routed afresh inside them"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/export_slice_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/export_slice_1ghz_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Slice port budgets (Integration notes, section 11): the top's budget plus its
# port buffer and wire (45 ps at SS, 15 ps at FF), with the 30 ps offset
# between the top's clock tree and the slice's carried in both directions. The
# seq_ link, reset and scan leave the top 330 ps for its register, repeaters
# over 450 um of M7 and the offset, and the slice 605 ps.
[[timing.port]]
name = "se_*"
input_ns = [-0.015, 0.475]
output_ns = [-0.015, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pa_*"
input_ns = [-0.015, 0.577]
output_ns = [-0.015, 0.577]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "seq_*"
input_ns = [-0.030, 0.360]
output_ns = [-0.030, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_ns = [-0.030, 0.360]
output_ns = [-0.030, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_*"
input_ns = [-0.030, 0.360]
output_ns = [-0.030, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

include = "signoff/export_unit.limits.toml"
design = "design.json"

# The clock and timing checks of the top read eight slices and their ports.
patience = 3

[files]
synth = "build/export_unit/1_synth.v"
def = "build/export_unit/6_final.def"
gds = "build/export_unit/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "export_slice"
lef = "build/export_slice/views/export_slice.lef"
gds = "build/export_slice/6_final.gds"
lib = { slow = "build/export_slice/views/export_slice_SS.lib", typical = "build/export_slice/views/export_slice_TT.lib", fast = "build/export_slice/views/export_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/export_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/export_unit_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Ports the locked budgets leave out: scan ports take half the period in both
# modes, the fabric reset is timed as an AHB input, and in shift mode every
# other port keeps the west-edge budget.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

include = "signoff/export_unit.limits.toml"
design = "design.json"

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
lib = { slow = "build/export_slice/views/export_slice_SS.lib", fast = "build/export_slice/views/export_slice_FF.lib" }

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

include = "signoff/export_slice.limits.toml"
design = "designs/export_slice.json"

[files]
synth = "build/export_slice/1_synth.v"
def = "build/export_slice/6_final.def"
gds = "build/export_slice/6_final.gds"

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

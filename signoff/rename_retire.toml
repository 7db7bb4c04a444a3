include = "signoff/rename_retire.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rename_retire.v"
def = "build/flow/final/rename_retire.def"
gds = "build/flow/final/rename_retire.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[power]
mode = "func"
workload = "test=workload"

include = "signoff/rename_retire.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rename_retire.v"
def = "build/pnr/results/asap7/rename_retire/base/6_final.def"
gds = "build/pnr/results/asap7/rename_retire/base/6_final.gds"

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

# bumps on a 50 um checkerboard from (25, 25) um, VDD where the column and row
# numbers add up to an even number; each feeds its own net's M9 strap under
# the bump column
sources.VDD = [["M9", 23.2, 25.0], ["M9", 123.2, 25.0], ["M9", 73.2, 75.0], ["M9", 173.2, 75.0], ["M9", 23.2, 125.0], ["M9", 123.2, 125.0]]
sources.VSS = [["M9", 76.8, 25.0], ["M9", 176.8, 25.0], ["M9", 26.8, 75.0], ["M9", 126.8, 75.0], ["M9", 76.8, 125.0], ["M9", 176.8, 125.0]]

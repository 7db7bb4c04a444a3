include = "signoff/rename_retire.limits.toml"
design = "design.json"

[vars]
workload = "test=workload"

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
workload = "$workload"

# bumps on a 50 um checkerboard from (25, 25) um, VDD where the column and row
# numbers add up to an even number; each feeds its own net's M9 strap under
# the bump column
sources.VDD = [["M9", 23.2, 25.0], ["M9", 123.2, 25.0], ["M9", 73.2, 75.0], ["M9", 173.2, 75.0], ["M9", 23.2, 125.0], ["M9", 123.2, 125.0]]
sources.VSS = [["M9", 76.8, 25.0], ["M9", 176.8, 25.0], ["M9", 26.8, 75.0], ["M9", 126.8, 75.0], ["M9", 76.8, 125.0], ["M9", 176.8, 125.0]]

# crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_acknowledge", "u_ring.count_enable", "u_ring.rename_hold", "u_ring.snapshot_request"]
reason = "single-bit handshake and configuration signals, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_value"]
to = ["u_ring.snapshot_data"]
gated_by = ["u_ring.u_acknowledge_sync.second_stage"]
reason = "the snapshot value is held from before the acknowledge rises until the request falls, and is captured only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_counter"]
to = ["u_counters.snapshot_value"]
gated_by = ["u_counters.u_request_sync.second_stage"]
reason = "the counter number is held while the request is high and is used only on the synchronized request's rising edge"

# the configuration that both bump arrays share

[vars]
workload = "test=workload"

# The kit's view carries a placeholder clock-pin energy (1.345 pJ an edge).
# The copy, written by scripts/macro_liberty.py, leaves the pins' internal
# power out, so that the limits' macro power stands for the macro alone.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }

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
# from the end of reset, so that idle and load figures are steady states
from_ns = 100.0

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

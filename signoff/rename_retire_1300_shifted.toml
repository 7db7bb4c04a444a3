# the same block with the bump array shifted by half a pitch, for the static drop alone
include = ["signoff/rename_retire_1300.limits.toml", "signoff/rename_retire.common.toml", "signoff/bumps_shifted.toml"]
name = "rename_retire_1300"
design = "design.json"

[files]
synth = "build/synth/rename_retire.v"
def = "build/pnr/results/asap7/rename_retire/base/6_final.def"
gds = "build/pnr/results/asap7/rename_retire/base/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.retire_hold"]
reason = "configuration bit of the retire hold, into its own two-stage synchronizer"

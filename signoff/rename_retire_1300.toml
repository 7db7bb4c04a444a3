# release 2.0: core_clk at 1.3 GHz, with the retire hold in the RTL
include = ["signoff/rename_retire_1300.limits.toml", "signoff/rename_retire.common.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/rename_retire.v"
def = "build/pnr/results/asap7/rename_retire/base/6_final.def"
gds = "build/pnr/results/asap7/rename_retire/base/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.retire_hold"]
reason = "configuration bit of the retire hold, into its own two-stage synchronizer"

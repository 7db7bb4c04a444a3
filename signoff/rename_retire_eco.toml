# release 1.2: the retire hold, an ECO on the routed database of release 1.1
include = ["signoff/rename_retire.limits.toml", "signoff/rename_retire.common.toml", "signoff/bumps.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/rename_retire.v"
def = "build/pnr/results/asap7/rename_retire/eco/6_final.def"
gds = "build/pnr/results/asap7/rename_retire/eco/6_final.gds"

[frozen]
start = "build/pnr/results/asap7/rename_retire/base/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = ["_083743_", "_097491_"]
reason = "the two gates of the old next-state logic of ring_out_data[2] (the CONTROL read-back), which the patch replaces; left without readers, they are swept"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.retire_hold"]
reason = "configuration bit of release 1.2, into its own two-stage synchronizer"

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

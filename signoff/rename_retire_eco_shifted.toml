# the ECO layout with the bump array shifted by half a pitch, for the static drop alone
include = ["signoff/rename_retire.limits.toml", "signoff/rename_retire.common.toml", "signoff/bumps_shifted.toml"]
name = "rename_retire_eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/rename_retire.v"
def = "build/pnr/results/asap7/rename_retire/eco/6_final.def"
gds = "build/pnr/results/asap7/rename_retire/eco/6_final.gds"

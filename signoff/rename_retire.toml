include = ["signoff/rename_retire.limits.toml", "signoff/rename_retire.common.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/rename_retire.v"
def = "build/pnr/results/asap7/rename_retire/base/6_final.def"
gds = "build/pnr/results/asap7/rename_retire/base/6_final.gds"

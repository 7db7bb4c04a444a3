# the same block with the bump array shifted by half a pitch, for the static drop alone
include = ["signoff/rename_retire.limits.toml", "signoff/rename_retire.common.toml", "signoff/bumps_shifted.toml"]
name = "rename_retire"
design = "design.json"

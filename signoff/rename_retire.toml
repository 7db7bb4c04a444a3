include = ["signoff/rename_retire.limits.toml", "signoff/rename_retire.common.toml", "signoff/bumps.toml"]
design = "design.json"

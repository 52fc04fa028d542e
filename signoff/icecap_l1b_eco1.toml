include = ["signoff/icecap_l1b.limits.toml", "signoff/icecap_l1b.common.toml"]
design = "build/eco/src/design.json"
patience = 4

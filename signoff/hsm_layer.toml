include = "signoff/hsm_layer.limits.toml"
design = "designs/hsm_layer.json"

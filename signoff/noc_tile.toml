include = "signoff/noc_tile.limits.toml"
design = "designs/noc_tile.json"

include = "signoff/noc_row.limits.toml"
design = "design.json"

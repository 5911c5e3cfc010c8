include = "signoff/gtl_top.limits.toml"
design = "designs/gtl_top.json"

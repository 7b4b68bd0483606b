include = "signoff/rathlin_pdec.limits.toml"

include = "signoff/ceq_engine.limits.toml"
design = "design.json"

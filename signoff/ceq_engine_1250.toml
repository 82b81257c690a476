include = ["signoff/ceq_engine_1250.limits.toml", "signoff/ceq_engine_common.toml"]
name = "ceq_engine_1250"
design = "build/ceq_engine_1250/design.json"

# The 1,250 MHz grade, on the same layout. Its design description differs from the block's in the core clock alone,
# so that every bench runs at 800 ps.
[[mode]]
name = "func"
sdc = ["constraints/ceq_engine_func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/ceq_engine_shift.sdc"]

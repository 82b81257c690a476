include = ["signoff/ceq_engine.limits.toml", "signoff/ceq_engine_common.toml"]
design = "design.json"

# The 889 ps grade, signed off on the layout closed at 800 ps
[[mode]]
name = "func"
sdc = ["constraints/ceq_engine_func.sdc"]
vars = { CORE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/ceq_engine_shift.sdc"]

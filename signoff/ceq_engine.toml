include = "signoff/ceq_engine.limits.toml"
design = "design.json"

[files]
synth = "build/ceq_engine/synth/ceq_engine.v"
def = "build/ceq_engine/final/ceq_engine.def"
gds = "build/ceq_engine/final/ceq_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/ceq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceq_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[power]
workload = "test=workload"

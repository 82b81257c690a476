include = "signoff/ceq_engine_meco.limits.toml"
name = "ceq_engine_meco"
design = "build/ceq_engine_meco/design.json"

[files]
synth = "build/ceq_engine_meco/synth/ceq_engine.v"
def = "build/ceq_engine_meco/final/ceq_engine.def"
gds = "build/ceq_engine_meco/final/ceq_engine.gds"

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
reason = "the scan chains are stitched by location after global placement and ordered again along the clock tree after it is built"

[power]
workload = "test=workload"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.acknowledge", "u_cdc_config.transfer_request", "u_cdc_status.acknowledge", "u_cdc_status.transfer_request"]
reason = "request and acknowledge levels of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.snapshot"]
to = ["u_cdc_config.group_config"]
reason = "the configuration copy is held stable in the ring domain while the acknowledge is high, and the core takes it when the synchronized acknowledge rises"

# STOP travels on spare flops of release 1.3: the ring's copy beside the snapshot, and the core's beside the configuration
[[crossing]]
scheme = "qualified"
from = ["spare_ring_1_flop0"]
to = ["spare_cdc_0_flop0"]
reason = "the STOP copy is taken with the snapshot and held stable in the ring domain while the acknowledge is high, and the core takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.sent_status"]
to = ["u_ring_node.changes", "u_ring_node.status_word"]
reason = "the status word is held stable in the core domain while the request is high, and the ring takes it when the synchronized request rises"

# Release 1.3's layout, whose base layers, pins, outline and clock tree the change leaves as they are
[frozen]
start = "build/ceq_engine/final/ceq_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 is a metal-only change on release 1.3's spare cells, and V7 to M9 carry only the power grid"

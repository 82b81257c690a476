# Layout files, macros, scan, power and crossings that both speed grades sign off

[files]
synth = "build/ceq_engine/synth/ceq_engine.v"
def = "build/ceq_engine/final/ceq_engine.def"
gds = "build/ceq_engine/final/ceq_engine.gds"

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
reason = "each reset clears the first stage of a two-flop synchronizer in its own domain at once, and the second stage registers its assertion and its release"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.acknowledge", "u_cdc_config.transfer_request", "u_cdc_status.acknowledge", "u_cdc_status.transfer_request"]
reason = "request and acknowledge levels of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.snapshot", "u_cdc_config.snapshot_stop"]
to = ["u_cdc_config.group_config", "u_cdc_config.group_stop"]
reason = "the configuration copy, STOP's copy with it, is held stable in the ring domain while the acknowledge is high, and the core takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.sent_status"]
to = ["u_ring_node.changes", "u_ring_node.status_word"]
reason = "the status word is held stable in the core domain while the request is high, and the ring takes it when the synchronized request rises"

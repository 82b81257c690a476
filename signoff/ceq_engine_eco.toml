include = "signoff/ceq_engine_eco.limits.toml"
name = "ceq_engine_eco"
design = "build/ceq_engine_eco/design.json"

[files]
synth = "build/ceq_engine_eco/synth/ceq_engine.v"
def = "build/ceq_engine_eco/final/ceq_engine.def"
gds = "build/ceq_engine_eco/final/ceq_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/ceq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceq_engine_shift.sdc"]

# The change threshold's own runs of the top testbench, beside the twelve of design.json, which are release 1.1's
[[extra_bench]]
top = "ceq_tb"
files = ["build/ceq_engine_eco/source/model/ceq_model.sv", "build/ceq_engine_eco/source/tb/ceq_tb_pkg.sv", "build/ceq_engine_eco/source/tb/ceq_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=threshold_passes", "+test=threshold_high", "+test=threshold_written", "+test=threshold_reset", "+test=control_ones", "+test=threshold_issue"]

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

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.sent_status"]
to = ["u_ring_node.changes", "u_ring_node.status_word"]
reason = "the status word is held stable in the core domain while the request is high, and the ring takes it when the synchronized request rises"

# Release 1.1's layout, which the ECO must leave as it is but for the change
[frozen]
start = "build/ceq_engine/final/ceq_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the ECO removes the cells that the change leaves dead, which placement counts as removed, and adds the new registers and clock gates of the change threshold, which the clock tree counts as new sinks"
# The ECO lists these in build/ceq_engine_eco/final/frozen_except.txt (flow/functional_eco.tcl).
# Cells of the old stop rule and read mux that the change leaves dead
except = [
  "_086753_",
  "_086755_",
  "_086762_",
  "_086910_",
  "_086919_",
  "_086975_",
  "_086976_",
  "_087905_",
  "_087910_",
  "_087911_",
  "_099305_",
  "_099489_",
  "_099490_",
  "_099491_",
  "_099492_",
  "_099493_",
  "_099494_",
  "_099495_",
  "_099496_",
  "_099497_",
  "_099498_",
  "_099499_",
  "_099500_",
  "_099501_",
  "_099502_",
  "_099503_",
  "_099504_",
  "_099505_",
  "_099506_",
  "_099507_",
  "_099508_",
  "_099509_",
  "_099510_",
  "_099511_",
  "_099512_",
  "_099513_",
  "_099514_",
  "_099515_",
  "_099516_",
  "_099517_",
  "_099518_",
  "_099519_",
  "_099520_",
  "_099521_",
  "_099522_",
  "_099523_",
  "_099524_",
  "_099525_",
  "_099526_",
  "_099527_",
  "_099528_",
  "_099529_",
  "_099530_",
  "_099531_",
  "_099532_",
  "_099533_",
  "_099534_",
  "_099535_",
  "_099536_",
  "_099537_",
  "_099538_",
  "_099539_",
  "_099540_",
  "_099832_",
  "_099833_",
  "_100525_",
  "_100527_",
  "_100536_",
  "_100537_",
  "_100538_",
  "_100539_",
  "_110991_",
  "_111000_",
  "_111009_",
  "_111010_",
  "_111048_",
  "_111049_",
  "_111050_",
  "_111051_",
  "_111337_",
  "_111911_",
  "_111912_",
  "_111916_",
  "_111923_",
  "_111926_",
  "_111927_",
  "_111930_",
  "_112012_",
  "_112380_",
  "_112387_",
  "_112398_",
  "_112399_",
  "_112400_",
  "_112401_",
  "_112402_",
  "_112403_",
  "_112404_",
  "_112405_",
  "_112406_",
  "_118565_",
  "_118566_",
  "_118567_",
  "_118568_",
  "_118569_",
  "_118570_",
  "_118572_",
  "_118574_",
  "_118576_",
  "_119235_",
  "_119237_",
  "_119238_",
  "_119239_",
  "_119240_",
  "_119340_",
  "_119397_",
  "_119402_",
  "rebuffer2326",
  "hold10995",
  "hold12732",
  # New registers and clock gates, each a new sink of the clock tree
  "eco_clockgate__1441",
  "eco_clockgate__1442",
  "eco_clockgate__1443",
  "u_cdc_config.group_config[32]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[33]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[34]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[35]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[36]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[37]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[38]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[39]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[40]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[41]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[42]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[43]$_SDFFE_PP0P_",
  "u_cdc_config.group_config[44]$_SDFFE_PP0P_",
  "u_cdc_config.snapshot[32]$_DFFE_PP_",
  "u_cdc_config.snapshot[33]$_DFFE_PP_",
  "u_cdc_config.snapshot[34]$_DFFE_PP_",
  "u_cdc_config.snapshot[35]$_DFFE_PP_",
  "u_cdc_config.snapshot[36]$_DFFE_PP_",
  "u_cdc_config.snapshot[37]$_DFFE_PP_",
  "u_cdc_config.snapshot[38]$_DFFE_PP_",
  "u_cdc_config.snapshot[39]$_DFFE_PP_",
  "u_cdc_config.snapshot[40]$_DFFE_PP_",
  "u_cdc_config.snapshot[41]$_DFFE_PP_",
  "u_cdc_config.snapshot[42]$_DFFE_PP_",
  "u_cdc_config.snapshot[43]$_DFFE_PP_",
  "u_cdc_config.snapshot[44]$_DFFE_PP_",
  "u_ctrl.changes_over_threshold$_SDFF_PP0_",
  "u_ring_node.change_threshold[0]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[10]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[11]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[12]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[1]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[2]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[3]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[4]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[5]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[6]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[7]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[8]$_SDFFE_PP0P_",
  "u_ring_node.change_threshold[9]$_SDFFE_PP0P_",
]

# Bounds on the change, from what the patch needs
# The patch's 339 cells (40 registers, 3 clock gates and 296 gates) and up to 120 buffers of hold and slew repair
# on the new paths, chiefly the ring inputs into the threshold register
[[goal]]
figure = "cells_added"
max = 460

# The old stop rule's comparisons and the ring read mux that the new logic replaces
[[goal]]
figure = "cells_removed"
max = 119

# Start cells are held during the ECO, so none is moved or resized
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets with new pins (730 at the netlist update), the repair buffers' nets, the scan links and the
# neighbours that the router takes up to fit them
[[goal]]
figure = "nets_rerouted"
max = 1100

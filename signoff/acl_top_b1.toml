include = ["signoff/acl_top.limits.toml", "signoff/acl_top.bumps.toml"]
design = "designs/acl_top_b1.json"
patience = 4

# A0 START
# The top is not rebuilt for B1: its A0 routed database is streamed again with the B1 partitions'
# views and GDS. The frozen checks compare with A0's DEF, since the B1 database is the same file as
# A0's; make signoff-b1-acl_top passes it from flow/b1.mk. The SDC is A0's.
[vars]
a0_start = "build/acl_top/results/asap7/acl_top/base/6_final.def"
constraints = "constraints"

[files]
synth = "build/acl_top/results/asap7/acl_top/base/1_2_yosys.v"
odb = "build/b1/acl_top/6_final.odb"
gds = "build/b1/acl_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/acl_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["$constraints/acl_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MACROS
# The B1 stage's copies of the SRAM views, without the internal power that power.macro_mw
# gives instead, as A0's sign-off reads them.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { typical = "build/b1/eco/acl_slice/lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = { typical = "build/b1/eco/acl_slice/lib/fakeram7_128x64.lib" }

[[macro]]
name = "acl_slice"
lef = "build/b1/views/acl_slice/acl_slice.lef"
gds = "build/b1/views/acl_slice/acl_slice.gds"
lib = { slow = "build/b1/views/acl_slice/acl_slice_SS.lib", typical = "build/b1/views/acl_slice/acl_slice_TT.lib", fast = "build/b1/views/acl_slice/acl_slice_FF.lib" }

[[macro]]
name = "acl_frontend"
lef = "build/b1/views/acl_frontend/acl_frontend.lef"
gds = "build/b1/views/acl_frontend/acl_frontend.gds"
lib = { slow = "build/b1/views/acl_frontend/acl_frontend_SS.lib", typical = "build/b1/views/acl_frontend/acl_frontend_TT.lib", fast = "build/b1/views/acl_frontend/acl_frontend_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the flow's own scripts"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge_toggle", "u_ring_stop.request_toggle"]
reason = "the ring stop's request toggle and the configuration master's acknowledge toggle each enter a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_handshake_reset_q", "u_reset.ring_handshake_reset_q", "u_reset.rst_core_q", "u_reset.u_ring_reset_sync.q"]
reason = "each domain's reset is synchronized on both edges into the other domain, and the handshake resets come back the same way"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.command_write", "u_ring_stop.command_wdata", "u_ring_stop.command_addr", "u_ring_stop.command_block"]
to = ["u_config.cfg_write", "u_config.cfg_wdata", "u_config.cfg_addr", "u_config.block", "u_config.cfg_sel"]
reason = "the command is held while the request toggle crosses, and the configuration master samples it only once the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_config.acknowledge_data"]
to = ["u_ring_stop.slot_data"]
reason = "read data is held while the acknowledge toggle crosses, and the ring stop samples it only once the synchronized toggle has changed"

# SAME TOP
# Every top cell, connection and wire is A0's, on every layer.
[frozen]
start = "$a0_start"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the B1 top is A0's routed top with the B1 partitions' views and GDS"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

include = ["signoff/acl_top_d2.limits.toml", "signoff/acl_top_d2.bumps.toml"]
design = "designs/acl_top_d2.json"
patience = 4

[files]
synth = "build/acl_top_d2/results/asap7/acl_top_d2/base/1_2_yosys.v"
odb = "build/acl_top_d2/6_final.odb"
gds = "build/acl_top_d2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/acl_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MACROS
# The D2 slice's run-time copies of the SRAM views, without the internal power that
# power.macro_mw gives instead. The slice's views keep the cell name acl_slice, and each partition
# is judged by the run of its own level.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { typical = "build/acl_slice_d2/lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = { typical = "build/acl_slice_d2/lib/fakeram7_128x64.lib" }

[[macro]]
name = "acl_slice"
lef = "build/views/acl_slice_d2/acl_slice_d2.lef"
gds = "build/views/acl_slice_d2/acl_slice_d2.gds"
lib = { slow = "build/views/acl_slice_d2/acl_slice_d2_SS.lib", typical = "build/views/acl_slice_d2/acl_slice_d2_TT.lib", fast = "build/views/acl_slice_d2/acl_slice_d2_FF.lib" }
report = "build/signoff/acl_slice_d2/report.json"

[[macro]]
name = "acl_frontend"
lef = "build/views/acl_frontend/acl_frontend.lef"
gds = "build/views/acl_frontend/acl_frontend.gds"
lib = { slow = "build/views/acl_frontend/acl_frontend_SS.lib", typical = "build/views/acl_frontend/acl_frontend_TT.lib", fast = "build/views/acl_frontend/acl_frontend_FF.lib" }
report = "build/signoff/acl_frontend/report.json"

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

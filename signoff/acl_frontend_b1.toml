include = "signoff/acl_frontend.limits.toml"
design = "designs/acl_frontend_b1.json"

# A0 START
# The frozen checks compare with the routed A0 database that the change started from, which
# make signoff-b1-acl_frontend passes from flow/b1.mk. The SDC is A0's.
[vars]
a0_start = "build/acl_frontend/6_final.odb"
constraints = "constraints"

# B1 NETLISTS
# The synthesis is the patched RTL's (make b1-synth). The layout is A0's routed database with the
# metal fix applied to spare cells.
[files]
synth = "build/b1/acl_frontend/1_synth.v"
odb = "build/b1/acl_frontend/6_final.odb"
gds = "build/b1/acl_frontend/6_final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/acl_frontend.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["$constraints/acl_frontend.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the flow's own scripts"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the front end's boundary registers are 16 bits wide, so the upper half of the shared configuration write bus is not read"

# PORT BUDGETS
# The budgets of the SDC by interface, each the time the outside of the pin took in the top's
# layout with 15% added, and the port contract's 30 fF on every output.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.18]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "lu_*"
modes = ["func"]
output_ns = [0.0, 0.6388]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "rst_sync"
modes = ["func"]
input_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

# METAL-ONLY CHANGE
# Spare cells are reconnected in metal: every A0 cell keeps its master and place, the base layers,
# the clock tree, the pins and the outline stay as in A0.
[frozen]
start = "$a0_start"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
reason = "B1 is a metal-only respin of A0"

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

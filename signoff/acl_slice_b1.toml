include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice_b1.json"

# A0 START
# The frozen checks compare with the routed A0 database that the change started from, which
# make signoff-b1-acl_slice passes from flow/b1.mk. The SDC is A0's.
[vars]
a0_start = "build/acl_slice/6_final.odb"
constraints = "constraints"

# B1 NETLISTS
# The synthesis is the patched RTL's (make b1-synth). The layout is A0's routed database with the
# metal fix applied to spare cells.
[files]
synth = "build/b1/acl_slice/1_synth.v"
odb = "build/b1/acl_slice/6_final.odb"
gds = "build/b1/acl_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/acl_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["$constraints/acl_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the flow's own scripts"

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

# PORT BUDGETS
# The budgets of the SDC by interface, each the time the outside of the pin took in the top's
# layout with 15% added, and the port contract's 30 fF on every output.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "lu_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "win_*"
modes = ["func"]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30

[[timing.port]]
name = "rst_sync"
modes = ["func"]
input_ns = [0.0, 0.4]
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

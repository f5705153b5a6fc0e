include = "signoff/acl_slice_d2.limits.toml"
design = "designs/acl_slice_d2.json"

[files]
synth = "build/acl_slice_d2/1_synth.v"
odb = "build/acl_slice_d2/6_final.odb"
gds = "build/acl_slice_d2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the flow's own scripts"

# MACROS
# The flow's run-time copies of the SRAM views, without the internal power that power.macro_mw
# gives instead.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { typical = "build/acl_slice_d2/lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = { typical = "build/acl_slice_d2/lib/fakeram7_128x64.lib" }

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

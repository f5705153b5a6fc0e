include = "signoff/acl_frontend.limits.toml"
design = "designs/acl_frontend.json"

[files]
synth = "build/acl_frontend/1_synth.v"
odb = "build/acl_frontend/6_final.odb"
gds = "build/acl_frontend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_frontend.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/acl_frontend.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the flow's own scripts"

# PORT BUDGETS
# Both sides of a partition port are registered. The partition keeps a quarter of the period for
# its own side and the top wire gets half; rst_sync and the scan ports get half a period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the front end's boundary registers are 16 bits wide, so the upper half of the shared configuration write bus is not read"

include = "signoff/acl_frontend.limits.toml"
design = "designs/acl_frontend_b1.json"

# B1 NETLISTS
# The synthesis is the patched RTL's (make b1-synth). The layout is A0's routed database with the
# metal fix applied to spare cells.
[files]
synth = "build/b1/acl_frontend/1_synth.v"
odb = "build/b1/acl_frontend/6_final.odb"
gds = "build/b1/acl_frontend/6_final.gds"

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

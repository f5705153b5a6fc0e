include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice_b1.json"

# B1 NETLISTS
# The synthesis is the patched RTL's (make b1-synth). The layout is A0's routed database with the
# metal fix applied to spare cells.
[files]
synth = "build/b1/acl_slice/1_synth.v"
odb = "build/b1/acl_slice/6_final.odb"
gds = "build/b1/acl_slice/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the flow's own scripts"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

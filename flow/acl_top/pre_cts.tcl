# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 and above.
set_wire_rc -clock -layer M5

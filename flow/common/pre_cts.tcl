# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 and M5 (19 ohm/um
# on M5), which would overstate insertion delay.
set_wire_rc -clock -layer M5

source $::env(COMMON_DIR)/slvt_cone.tcl

# SETUP REPAIR BEFORE LEGALIZATION
# The stock placement stage repairs only slew, load and fanout. Sizing the port registers and
# their buffers here lets the partition reach the clock tree with positive setup slack.
estimate_parasitics -placement
repair_timing_helper -setup

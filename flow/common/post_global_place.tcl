# SPARE GROUPS, THEN SCAN CHAINS
# The spare flops are created first so that the stitching puts them into the chains.
source $::env(COMMON_DIR)/spares.tcl
source $::env(COMMON_DIR)/scan_stitch.tcl

# The chains' port buffers are new cells: join their supply pins.
global_connect

source $::env(COMMON_DIR)/scan_swap.tcl
source $::env(COMMON_DIR)/slvt_cone.tcl

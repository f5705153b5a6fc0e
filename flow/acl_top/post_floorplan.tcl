# SCAN FLOPS
source $::env(ACL_ROOT)/flow/common/scan_swap.tcl

# STAGE REGIONS
# After the swap, which rebuilds every flop under its own name and so would drop its region.
source $::env(ACL_PLAN)/regions.tcl

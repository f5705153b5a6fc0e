# PARTITION CLOCK BALANCE
source $::env(ACL_ROOT)/flow/acl_top/clock_balance.tcl
detailed_placement

# PORT BUDGETS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(ACL_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

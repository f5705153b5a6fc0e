# SRAM CLOCK LEAD
source $::env(COMMON_DIR)/sram_clock.tcl

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that at_mean_arrival ties every port delay
# to the registers' mean clock arrival. The flow has unset SDC_FILE by now, hence PARTITION_SDC.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# TIMING REPAIR
source $::env(COMMON_DIR)/slvt_cone.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

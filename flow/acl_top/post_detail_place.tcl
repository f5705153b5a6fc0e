# SETUP REPAIR
# Hold waits for the clock tree: until the top's latency is matched to the partitions' own, paths
# into a partition show hold misses that the tree removes.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement
estimate_parasitics -placement
report_tns
report_wns

# STAGE PLACEMENT
source $::env(ACL_PLAN)/region_check.tcl

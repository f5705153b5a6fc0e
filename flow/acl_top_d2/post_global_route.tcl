# REPAIR AFTER THE GLOBAL ROUTE'S HOLD BUFFERS
# The global-route stage repairs slew and load ahead of its timing repair, whose hold buffers (the platform's HB delay cells
# among them) can then drive long nets alone. On H02 such buffers took 385.4 ps of slew to
# place5036/A (limit 320 ps) on 70 um pass-through wires, and u_slice3/cfg_rdata[5] read 187.9 ps
# against its view's 160 ps.
log_cmd estimate_parasitics -global_routing
repair_design_helper
log_cmd global_route -start_incremental
# Repair buffers on nets across a partition land where there are no rows (flow/acl_top/config.mk).
log_cmd detailed_placement -max_displacement {200 100}
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_d2_repair.rpt
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

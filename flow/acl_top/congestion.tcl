# GLOBAL ROUTE OF A PLACED TOP
# Judges routability before the clock tree: the top's placement is routed globally in a scratch
# session and the overflow is reported per layer. The database is not written back.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_3_place.rpt -allow_congestion \
    -congestion_iterations 10 -verbose

# Slack of the placed top at one corner (TIMING_CORNER slow or fast), by interface. One corner a
# session, as sign-off times it.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $::env(TIMING_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

proc interface {label args} {
  puts "\n==== $label"
  report_checks -path_delay max -format end -group_path_count 5 {*}$args
  report_checks -path_delay max -fields {cap slew fanout} -digits 1 {*}$args
}

set block [ord::get_db_block]
interface "key link to the front end" -to [get_pins u_frontend/key_*]
interface "lookup fan-out to the slices" -from [get_pins u_frontend/lu_*]
interface "winners to the result register" -from [get_pins {u_slice*/win_*}]
interface "configuration bus" -to [get_pins {u_frontend/cfg_* u_slice*/cfg_*}]
interface "configuration read data" -from [get_pins {u_frontend/cfg_rdata* u_slice*/cfg_rdata* u_slice*/cfg_port_ready*}]
interface "pass-through in" -from [get_ports {pt_in[*]}]
interface "pass-through stages" -from [get_cells u_pt_stage1.*] -to [get_cells u_pt_stage2.*]
interface "pass-through out" -to [get_ports {pt_out[*]}]
interface "key inputs" -from [get_ports {key_valid key_data[*]}]
interface "result outputs" -to [get_ports {key_ready result_valid result_data[*]}]
interface "ring clock" -from [get_clocks ring_clk] -to [get_clocks ring_clk]
interface "all"

puts "\n==== hold"
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay min -fields {cap slew fanout} -digits 1

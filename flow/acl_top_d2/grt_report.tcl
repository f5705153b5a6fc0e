# THE D2 TOP AT GLOBAL ROUTE
# Figures to judge a D2 top before detailed routing, at one corner a session (TIMING_CORNER slow or
# fast, as sign-off times them), on the global route's parasitics: worst slacks, the port
# registers' clock arrivals against their mean (sign-off's port skew, limit 5% of the period),
# the slowest slews and the loads of partition outputs. Figures are estimates, not sign-off's.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
if {![grt::have_routes]} {
  error "grt_report: $::env(ODB) has no global route"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(ACL_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] || $clock ne "clk"} {
      continue
    }
    set arrival [$path arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  return $worst
}

# Port registers: top registers that a data port reaches or that reach one.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en scan_mode}} {
    lappend data_inputs $port
  }
}
set registers [dict create]
set port_pins {}
foreach path_end [sta::find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [$path_end pin]
}
foreach path_end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  lappend port_pins $start
}
foreach pin $port_pins {
  if {[catch {$pin instance} inst] || $inst eq "NULL" || $inst eq ""} {
    continue
  }
  if {[[$inst cell] name] in {acl_slice acl_frontend}} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set arrival [rise_arrival $clock_pin]
  if {$arrival ne ""} {
    dict set registers [get_full_name $inst] $arrival
  }
}
set arrivals [dict values $registers]
if {[llength $arrivals] == 0} {
  error "grt_report: no port register with a clk arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set limit [expr {0.05 * 888.8e-12}]
set over 0
set worst_name ""
set worst 0.0
dict for {name arrival} $registers {
  set off [expr {$arrival - $mean}]
  if {abs($off) > $limit} {
    incr over
  }
  if {abs($off) > abs($worst)} {
    set worst $off
    set worst_name $name
  }
}
puts [format "grt_report: %d port registers, mean clock arrival %.1f ps, widest %s at %+.1f ps, %d over %.1f ps" \
  [llength $arrivals] [expr {$mean * 1e12}] $worst_name [expr {$worst * 1e12}] $over [expr {$limit * 1e12}]]
foreach group {u_pt_stage1 u_pt_stage2 u_key u_result u_config} {
  set values {}
  dict for {name arrival} $registers {
    if {[string match ${group}* $name]} {
      lappend values [expr {($arrival - $mean) * 1e12}]
    }
  }
  if {[llength $values]} {
    puts [format "grt_report: %-12s %4d registers, %+.1f to %+.1f ps from the mean" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

puts "\n==== slew and load"
report_check_types -max_slew -max_capacitance -violators
# Partition outputs: total capacitance of each net, against the views' 30 fF.
foreach pin [get_pins {u_slice*/win_* u_slice*/cfg_rdata* u_frontend/lu_*}] {
  if {[get_property $pin direction] eq "output"} {
    report_net -digits 1 [get_full_name [get_nets -of_objects $pin]]
  }
}
puts "\n==== worst paths"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 10 -format end

# UNITS ps and fF

# Sign-off names the mode. The implementation flow sets none and runs the functional constraints
# with the scan enable free (mode flow), so that its tree is built and its hold repaired.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "acl_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000.0
  set ring_period 10000.0
} else {
  set core_period 888.8
  set ring_period 4000.0
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 120 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODES
if {$mode eq "shift"} {
  # Scan shift holds the enable and the test mode high, which also bypasses both reset synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
  # The tester holds both resets inactive while it shifts. In test mode they reach every partition's
  # reset logic without a register, and those paths only matter in capture, which is not a mode here.
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports ring_rst_n]
} elseif {$mode eq "func"} {
  # In operation the scan enable and the test mode are low, so the reset synchronizers are in the path.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Test mode is low as in operation. The scan enable switches only in shift, at 10 ns, so its
  # setup at the core clock is not a path; hold and the net's own slew and load are still repaired.
  set_case_analysis 0 [get_ports scan_mode]
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# In flat timing the partitions' registers are leaf cells too. The ports keep the reference of
# the top's own sign-off there, the top's own registers' mean, which the flat session provides.
source /opt/signoff/sdc.tcl
if {[info commands ::flat_port_reference] ne ""} {
  set core_arrival [::flat_port_reference clk]
  set ring_arrival [::flat_port_reference ring_clk]
} else {
  set core_arrival [at_mean_arrival clk]
  set ring_arrival [at_mean_arrival ring_clk]
}

set key_inputs [get_ports {key_valid key_data[*]}]
set result_outputs [get_ports {key_ready result_valid result_data[*]}]
set pt_inputs [get_ports {pt_in[*]}]
set pt_outputs [get_ports {pt_out[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_chain_inputs {scan_en scan_mode}
set core_chain_outputs {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend core_chain_inputs "scan_in\[$bit\]"
  lappend core_chain_outputs "scan_out\[$bit\]"
}
set core_scan_inputs [get_ports $core_chain_inputs]
set core_scan_outputs [get_ports $core_chain_outputs]
set ring_scan_inputs [get_ports {scan_in[24]}]
set ring_scan_outputs [get_ports {scan_out[24]}]

if {$mode eq "shift"} {
  set core_inputs [concat $key_inputs $pt_inputs $core_scan_inputs]
  set core_outputs [concat $result_outputs $pt_outputs $core_scan_outputs]
  set_input_delay {*}$core_arrival -max 3000 $core_inputs
  set_input_delay {*}$core_arrival -min 0 $core_inputs
  set_output_delay {*}$core_arrival -max 3000 $core_outputs
  set_output_delay {*}$core_arrival -min 0 $core_outputs
  set_input_delay {*}$ring_arrival -max 3000 [concat $ring_inputs $ring_scan_inputs]
  set_input_delay {*}$ring_arrival -min 0 [concat $ring_inputs $ring_scan_inputs]
  set_output_delay {*}$ring_arrival -max 3000 [concat $ring_outputs $ring_scan_outputs]
  set_output_delay {*}$ring_arrival -min 0 [concat $ring_outputs $ring_scan_outputs]
} else {
  # key link
  set_input_delay {*}$core_arrival -max 355 [concat $key_inputs $core_scan_inputs]
  set_input_delay {*}$core_arrival -min 0 [concat $key_inputs $core_scan_inputs]

  # result
  set_output_delay {*}$core_arrival -max 400 [concat $result_outputs $core_scan_outputs]
  set_output_delay {*}$core_arrival -min 0 [concat $result_outputs $core_scan_outputs]

  # pass-through bus
  set_input_delay {*}$core_arrival -max 445 $pt_inputs
  set_input_delay {*}$core_arrival -min 0 $pt_inputs
  set_output_delay {*}$core_arrival -max 445 $pt_outputs
  set_output_delay {*}$core_arrival -min 0 $pt_outputs

  # configuration ring
  set_input_delay {*}$ring_arrival -max 2000 $ring_inputs
  set_input_delay {*}$ring_arrival -min 0 $ring_inputs
  set_output_delay {*}$ring_arrival -max 2000 $ring_outputs
  set_output_delay {*}$ring_arrival -min 0 $ring_outputs
  set_input_delay {*}$ring_arrival -max 355 $ring_scan_inputs
  set_input_delay {*}$ring_arrival -min 0 $ring_scan_inputs
  set_output_delay {*}$ring_arrival -max 400 $ring_scan_outputs
  set_output_delay {*}$ring_arrival -min 0 $ring_scan_outputs
}

# RESETS
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers (or, in test mode,
# the reset flops directly). The path is bounded to one core period so that assertion reaches every
# first stage within a cycle, and hold does not apply to an asynchronous input.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring stop and the configuration master exchange toggles through two-flop synchronizers, and the
# command and read data they qualify are held stable while a toggle crosses. Each reset is also
# synchronized into the other domain. These paths are bounded to one core period so that the held data
# settles before the toggle is seen, and hold does not apply between asynchronous clocks.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

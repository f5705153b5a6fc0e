# MODE
# SIGNOFF_MODE selects func or shift. The implementation flow reads this file without it, and
# scan_en then stays free, so that the shift paths get hold repair together with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "acl_frontend.sdc: unknown mode $mode"
}

# CLOCK clk
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 888.8
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Timing views are written without driving cells, since write_timing_model counts the clock
# port's driver into every arc.
if {![info exists ::env(VIEW_CORNER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# MODE CONTROL
# Scan enable is low in functional operation and high throughout the shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# PORT BUDGETS
# Every partition port is registered on both sides, so a crossing is flop to pin, top wire,
# pin to flop. Each partition keeps a quarter of the period for its own side (clock to output
# and port buffer, or port buffer and setup), and the top wire gets the half between them,
# since it runs up to 200 um along the south strip to the outer slices and also absorbs the
# skew between the partitions' clock pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.75 * $period}]

# Key from the top's key register
set key_inputs [get_ports {key_valid key_slot key_epoch key_addr[*] key_port[*] key_proto[*] key_frag}]
set_input_delay {*}$outside -max $port_budget $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs

# Lookup to the four slices
set lookup_outputs [get_ports {lu_valid lu_slot lu_epoch lu_chunk[*] lu_proto[*] lu_index[*]}]
set_output_delay {*}$outside -max $port_budget $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# Configuration bus
set config_inputs [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_rdata[*]}]
set_input_delay {*}$outside -max $port_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $port_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Synchronous reset
# rst_sync fans out to most registers of the partition, so it gets half of the period inside;
# the top drives it from a register of its own beside the partition's pin.
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports rst_sync]
set_input_delay {*}$outside -min 0 [get_ports rst_sync]

# Scan
# In shift mode the scan ports have 3.0 ns each way. In the other modes they carry no data,
# and half a period keeps their paths bounded.
if {$mode eq "shift"} {
    set scan_budget 3000.0
} else {
    set scan_budget [expr {0.5 * $period}]
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The flow times scan_en with the functional clock. It is static in functional operation and
# changes only between shift cycles of 10 ns, so its setup check gets four cycles there (the
# hold check stays on the launching edge). Sign-off modes hold scan_en by case analysis.
if {$mode eq "flow"} {
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}

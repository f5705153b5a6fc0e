# MODE
# SIGNOFF_MODE selects func or shift. The implementation flow reads this file without it, and
# scan_en then stays free, so that the shift paths get hold repair together with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "acl_slice.sdc: unknown mode $mode"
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
# The SRAM views are typical only, so the macros take a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
# The port contract with the top (see the clocking and timing section of the specification): the
# top keeps the slew at every data input within input_slew and the load on every output within
# output_load, and the timing views carry both as pin limits. Timing views are written without
# driving cells, since write_timing_model counts the clock port's driver into every arc.
set ::acl_input_slew 160
set ::acl_output_load 30
if {![info exists ::env(VIEW_CORNER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y -input_transition_rise $::acl_input_slew \
        -input_transition_fall $::acl_input_slew [all_inputs]
}
set_load $::acl_output_load [all_outputs]

# MODE CONTROL
# Scan enable is low in functional operation and high throughout the shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# PORT BUDGETS
# Each budget is the time the outside of the pin took in the top's layout (E14), with 15% added,
# counted from this partition's mean clock arrival. The lookup crossing runs partition to
# partition, so its period is split between the front end, the top's buffered wire and the slice.
# In shift mode every port has 3.0 ns each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift [expr {$mode eq "shift"}]

# Lookup from the front end
set lookup_inputs [get_ports {lu_valid lu_slot lu_epoch lu_chunk[*] lu_proto[*] lu_index[*]}]
set_input_delay {*}$outside -max [expr {$shift ? 3000.0 : 450}] $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs

# Winner to the top merge
set winner_outputs [get_ports {win_hit win_priority[*] win_rule[*]}]
set_output_delay {*}$outside -max [expr {$shift ? 3000.0 : 640}] $winner_outputs
set_output_delay {*}$outside -min 0 $winner_outputs

# Configuration bus
set config_inputs [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_rdata[*] cfg_port_ready[*]}]
set_input_delay {*}$outside -max [expr {$shift ? 3000.0 : 355}] $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max [expr {$shift ? 3000.0 : 360}] $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Synchronous reset from the top's reset register
set_input_delay {*}$outside -max [expr {$shift ? 3000.0 : 400}] [get_ports rst_sync]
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

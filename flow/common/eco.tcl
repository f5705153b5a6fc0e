# ECO ON THE ROUTED DATABASE
# Timing repair with parasitics extracted from the routed wires, a buffer at every output port that
# meets logic directly, then a new detailed route from the updated guides. The result is this
# variant's 6_1_fill, from which the flow writes the final database, parasitics and GDS again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_slack {label} {
    puts [format "eco %s: setup %.1f ps, hold %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# The port delays count from the registers' mean clock arrival, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted parasitics reach only the first of several corners, so they go through a SPEF, which
# read_spef gives every corner, as in the final report.
proc extract_all_corners {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}
extract_all_corners 6_eco_before
report_slack before

remove_fillers
source [file join [file dirname [file normalize [info script]]] eco_hold_buffers.tcl]

# The incremental global router keeps the routes of untouched nets, so that they are routed again
# along their old guides. Removed buffers leave merged nets whose wires miss their new pins, and
# the router stops on those (GRT-0703), so their wires go first.
foreach name $eco_merged_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# PORT BUFFERS
set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set port_net [odb::dbNet_create $block eco_port_[string map {[ _ ] {}} [$bterm getName]]]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $master eco_port_buffer_$added]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
puts "eco: $added port buffers added"

# DESIGN AND TIMING REPAIR
# The extracted parasitics stay; the resizer estimates only the nets it changes. Routed slews run
# above the estimates on long nets, so the limits are repaired again first. Buffer removal and pin
# swaps crash the resizer on extracted parasitics (signal 11), so both are left out.
# The top frees the HB delay cells for hold, and repair_design took one as a repeater on a long
# net (353 ps of slew, E07), so they are barred from it.
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
    set delay_cells [get_lib_cells -quiet */HB*]
    if {[llength $delay_cells] > 0} {
        set_dont_use $delay_cells
    }
    repair_design_helper
    if {[llength $delay_cells] > 0} {
        unset_dont_use $delay_cells
        set_dont_use $::env(DONT_USE_CELLS)
    }
}
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_PIN_SWAP) 1
repair_timing_helper
# Hold misses that the resizer leaves are for the patch round (flow/patch.mk), which reads each
# corner in a session of its own. The step that stood here took each path's clock source for its
# endpoint, since a path's pins run from its end back to the source, and placed no buffer.
global_connect
detailed_placement
check_placement -verbose

# ROUTING AGAIN
# Every signal and clock net is routed again, along the old guides where its pins stayed. Keeping
# the wires of untouched nets left broken connections that stopped the detailed router. In a
# session read back after detailed routing the incremental router counts those wires as usage and
# reports congestion that the detailed router does not meet.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database goes out ahead of extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract_all_corners 6_eco_after
report_slack after
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}

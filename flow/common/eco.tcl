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

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack before

remove_fillers
source $::env(FASTROUTE_TCL)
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

# TIMING REPAIR
# The extracted parasitics stay; the resizer estimates only the nets it changes.
repair_timing_helper
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every signal and clock net is routed again from the guides: keeping the wires of untouched nets
# left broken connections that stopped the router (checkConnectivity, then a crash).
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
# In a session started from the routed database the incremental router counts the detailed wires
# as usage and reports congestion that the detailed router does not meet.
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ECO ON THE ROUTED DATABASE
# Timing repair with parasitics extracted from the routed wires, a buffer at every output port that
# meets logic directly, then an incremental route of the nets that changed. The result is this
# variant's 6_1_fill, from which the flow writes the final database, parasitics and GDS again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Pins and places of every net, to find the nets that the repair touches.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc report_slack {label} {
    puts [format "eco %s: setup %.1f ps, hold %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack before
set before [net_signatures]

remove_fillers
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
set after [net_signatures]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
# Nets that the router left with violations are routed again too.
set report [open $::env(ECO_DRC_REPORT)]
set text [read $report]
close $report
foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

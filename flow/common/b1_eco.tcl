# B1 METAL-ONLY CHANGE
# Applies a plan of scripts/b1_eco_plan.py (B1_PLAN) to the routed A0 database: new nets, and pins
# of spare cells and register inputs moved onto them. No cell is added, moved or resized, and only
# the nets whose pins changed are routed again. The result is this variant's 6_1_fill, from which
# the flow writes the final database, parasitics and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]

set edits {}
set complete 0
set handle [open $::env(B1_PLAN)]
while {[gets $handle line] >= 0} {
    if {$line eq "end"} {
        set complete 1
        break
    }
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend edits $line
    }
}
close $handle
if {!$complete} {
    error "b1_eco: $::env(B1_PLAN) has no closing 'end' line"
}

# EXTENT
# The top keeps its A0 routing around the A0 abstract, whose obstruction is the extent of every
# shape in the level. New wires stay inside that extent: the strips between it and the die carry
# routing obstructions while the routers run, so that the B1 abstract is A0's.
set abstract $::env(RESULTS_DIR)/b1_a0_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set handle [open $abstract]
set text [read $handle]
close $handle
if {![regexp {OBS\s+LAYER\s+\S+\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text - ex0 ey0 ex1 ey1]} {
    error "b1_eco: no obstruction in the A0 abstract $abstract"
}
set dbu [$block getDefUnits]
lassign [list [expr {round($ex0 * $dbu)}] [expr {round($ey0 * $dbu)}] [expr {round($ex1 * $dbu)}] \
    [expr {round($ey1 * $dbu)}]] ex0 ey0 ex1 ey1
set die [$block getDieArea]
set strips {}
foreach strip [list [list [$die xMin] [$die yMin] $ex0 [$die yMax]] [list $ex1 [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] $ey0] [list [$die xMin] $ey1 [$die xMax] [$die yMax]]] {
    lassign $strip x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
        lappend strips $strip
    }
}
set guards {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    foreach strip $strips {
        lappend guards [odb::dbObstruction_create $block $layer {*}$strip]
    }
}
puts "b1_eco: A0 extent [format {%.3f %.3f %.3f %.3f} {*}[lmap v [list $ex0 $ey0 $ex1 $ey1] {expr {double($v) / $dbu}}]] um, [llength $strips] strips kept clear"

source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental -allow_congestion

# EDITS
# Outside the spare groups only input pins may move, and never onto a clock net.
set touched {}
set held {}
set connected 0
set gates ""
foreach edit $edits {
    set words [split $edit " "]
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "b1_eco: net $name exists already"
            }
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        connect {
            lassign $words - inst_name pin net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "b1_eco: no instance $inst_name"
            }
            set iterm [$inst findITerm $pin]
            set net [$block findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "b1_eco: cannot connect $inst_name/$pin to $net_name"
            }
            if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
                error "b1_eco: $net_name is a clock or supply net"
            }
            if {![string match spare_* $inst_name] && [$iterm getIoType] ne "INPUT"} {
                error "b1_eco: $inst_name is no spare cell, and $pin is not an input"
            }
            # Spare cells are dont_touch, which also stops a reconnection: it is lifted for the
            # edit and set again after.
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend held $inst
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
            incr connected
        }
        gates {
            set gates [lindex $words 1]
        }
        default {
            error "b1_eco: cannot read '$edit'"
        }
    }
}
foreach inst $held {
    $inst setDoNotTouch 1
}
if {$gates eq ""} {
    error "b1_eco: $::env(B1_PLAN) has no gate count"
}
puts "b1_eco: $connected pins connected, $gates spare gates"

# ROUTING
# Only the touched nets lose their wires; the rest keep theirs, and the detailed router routes
# what has none.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "b1_eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion

# The detailed router can stop with DRT-1231 on a pin without an access point on an untouched net
# (runs E10 to E12). Such a net loses its wires and the router runs again, up to ECO_ROUTE_TRIES
# times in all.
proc pin_net {name} {
    set block [ord::get_db_block]
    set cut [string last "/" $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "b1_eco: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        error "b1_eco: no pin $name"
    }
    return [$iterm getNet]
}
set tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 3}]
for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/b1_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    if {![string match "*DRT-1231*" $message] || [llength $pins] == 0 || $try >= $tries} {
        error $message
    }
    foreach pin $pins {
        set net [pin_net $pin]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "b1_eco: try $try stopped at $pin without an access point: [$net getName] loses its wires"
    }
}
foreach guard $guards {
    odb::dbObstruction_destroy $guard
}
check_antennas -report_file $::env(REPORTS_DIR)/b1_antennas.log
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

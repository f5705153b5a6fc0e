# PATCH ON THE ROUTED DATABASE
# Applies the edits that scripts/eco_plan.py wrote (ECO_PLAN) and routes only the nets they touch:
# every other wire stays as routed. Edits:
#   insert PIN COUNT    COUNT buffers (ECO_HOLD_BUFFER) in a chain ahead of the pin
#   remove INSTANCE     a hold buffer whose output has one sink; the sink takes the buffer's input
#   split NET           a buffer-driven net of four sinks or more gets a copy of its driver, beside
#                       it, for its far half of sinks; any other net gets a repeater halfway to
#                       its far sinks; a clock net's copy goes to its far sinks' centre
#   retap PIN [LEAF]    a clock pin to the nearest other leaf buffer of its tree, or to LEAF, which
#                       may also name another buffer of the tree
#   size INSTANCE MASTER  another master of the same function
#   move INSTANCE X Y   to the legal site nearest (X, Y) in microns
# Unchanged cells are locked while the new and moved ones are legalized. The result is this
# variant's 6_1_fill, from which the flow writes the final database, parasitics and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set edits {}
set complete 0
set handle [open $::env(ECO_PLAN)]
while {[gets $handle line] >= 0} {
    if {$line eq "end"} {
        set complete 1
        break
    }
    lappend edits $line
}
close $handle
if {!$complete} {
    error "eco_patch: $::env(ECO_PLAN) has no closing 'end' line"
}

remove_fillers
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental -allow_congestion

set touched_nets {}
set placed_insts {}
set removed 0
set added 0
proc touch {net} {
    global touched_nets
    if {$net ne "NULL" && $net ne ""} {
        dict set touched_nets [$net getName] 1
    }
}
proc new_net {stem} {
    global block added
    set net [odb::dbNet_create $block ${stem}_$added]
    dict set ::touched_nets [$net getName] 1
    return $net
}
proc find_iterm {name} {
    # Names come from the timer, which reads the database's escaped names plainly.
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco_patch: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: no instance pin for $name"
    }
    return $iterm
}
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# New cells and nets are named ECO_NAME_... (default eco_patch), so that a second round on a
# patched database names its own apart from the first round's.
set ::eco_name [expr {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne "" ? $::env(ECO_NAME) : "eco_patch"}]
set buffer_master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
foreach edit $edits {
    set words [split $edit " "]
    switch -- [lindex $words 0] {
        insert {
            lassign $words - name count
            set iterm [find_iterm $name]
            lassign [[$iterm getInst] getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set input [$iterm getNet]
                touch $input
                set output [new_net ${::eco_name}_net]
                set buffer [odb::dbInst_create $block $buffer_master ${::eco_name}_$added]
                $iterm disconnect
                $iterm connect $output
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $output
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend placed_insts $buffer
                incr added
            }
        }
        remove {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} {
                error "eco_patch: no instance [lindex $words 1]"
            }
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            set loads [sinks $output]
            if {[llength $loads] != 1 || [llength [$output getBTerms]] > 0} {
                puts "eco_patch: [lindex $words 1] kept, its output has [llength $loads] sinks"
                continue
            }
            set load [lindex $loads 0]
            $load disconnect
            $load connect $input
            touch $input
            dict unset touched_nets [$output getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
        split {
            # Names come from the timer.
            # A net is named by itself or by one of its pins (INSTANCE/PIN).
            if {[string first "/" [lindex $words 1]] >= 0} {
                set net [[find_iterm [lindex $words 1]] getNet]
            } else {
                set found [get_nets -quiet [lindex $words 1]]
                set net [expr {[llength $found] == 1 ? [sta::sta_to_db_net $found] : "NULL"}]
            }
            if {$net eq "NULL"} {
                error "eco_patch: no net [lindex $words 1]"
            }
            # A clock net driven by a buffer gets a copy of that buffer at the centre of its far
            # sinks, which then drives them over short wires: the long wire ahead of it carries one
            # input instead of several leaf buffers. Any other clock net is only routed again.
            if {[$net getSigType] eq "CLOCK"} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [sinks $net]] < 4} {
                    touch $net
                    puts "eco_patch: clock net [lindex $words 1] routed again"
                    continue
                }
                lassign [$driver getLocation] dx dy
                set reach 0
                foreach iterm [sinks $net] {
                    lassign [[$iterm getInst] getLocation] x y
                    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
                }
                set far {}
                foreach iterm [sinks $net] {
                    lassign [[$iterm getInst] getLocation] x y
                    if {abs($x - $dx) + abs($y - $dy) > $reach / 2} {
                        lappend far [list $x $y $iterm]
                    }
                }
                set cx [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / [llength $far]}]
                set cy [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]
                set copy [odb::dbInst_create $block [$driver getMaster] ${::eco_name}_clock_$added]
                set output [new_net ${::eco_name}_clock_net]
                $output setSigType CLOCK
                [$copy findITerm A] connect [[$driver findITerm A] getNet]
                [$copy findITerm Y] connect $output
                foreach point $far {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $output
                }
                touch [[$driver findITerm A] getNet]
                touch $net
                $copy setLocation $cx $cy
                $copy setPlacementStatus PLACED
                lappend placed_insts $copy
                incr added
                puts "eco_patch: clock net [lindex $words 1] splits, [llength $far] far sinks on a copy of [$driver getName]"
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                puts "eco_patch: [lindex $words 1] kept, no driver"
                continue
            }
            # A net of fewer than four sinks, or one that a buffer does not drive, gets a repeater
            # (ECO_REPEATER) halfway to its far sinks, which it then drives: the sinks farther from
            # the driver than half the farthest one.
            if {[llength [sinks $net]] < 4 || ![string match BUF* [[$driver getMaster] getName]]} {
                lassign [$driver getLocation] dx dy
                set far {}
                set reach 0
                foreach iterm [sinks $net] {
                    lassign [[$iterm getInst] getLocation] x y
                    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
                }
                foreach iterm [sinks $net] {
                    lassign [[$iterm getInst] getLocation] x y
                    if {abs($x - $dx) + abs($y - $dy) > $reach / 2} {
                        lappend far [list $x $y $iterm]
                    }
                }
                set sx 0
                set sy 0
                foreach point $far {
                    incr sx [lindex $point 0]
                    incr sy [lindex $point 1]
                }
                set cx [expr {$sx / [llength $far]}]
                set cy [expr {$sy / [llength $far]}]
                set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_REPEATER)] ${::eco_name}_repeater_$added]
                set output [new_net ${::eco_name}_repeater_net]
                [$repeater findITerm A] connect $net
                [$repeater findITerm Y] connect $output
                foreach point $far {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $output
                }
                touch $net
                $repeater setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
                $repeater setPlacementStatus PLACED
                lappend placed_insts $repeater
                incr added
                continue
            }
            # The sinks are cut at their median across the longer spread; the half farther from
            # the driver gets a copy of it placed beside it, so that the net ahead of the driver
            # gains only an input pin. A copy at the far half's centre (first front-end round)
            # lengthened that net behind a NAND2x1 and cost a configuration read path 50 ps.
            set points {}
            foreach iterm [sinks $net] {
                lassign [[$iterm getInst] getLocation] x y
                lappend points [list $x $y $iterm]
            }
            set xs [lsort -integer [lmap point $points {lindex $point 0}]]
            set ys [lsort -integer [lmap point $points {lindex $point 1}]]
            set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
            set sorted [lsort -integer -index $axis $points]
            set half [expr {[llength $sorted] / 2}]
            set low [lrange $sorted 0 [expr {$half - 1}]]
            set high [lrange $sorted $half end]
            lassign [$driver getLocation] dx dy
            set driver_at [expr {$axis == 0 ? $dx : $dy}]
            set low_mid [lindex [lindex $low [expr {[llength $low] / 2}]] $axis]
            set high_mid [lindex [lindex $high [expr {[llength $high] / 2}]] $axis]
            set far [expr {abs($high_mid - $driver_at) >= abs($low_mid - $driver_at) ? $high : $low}]
            set copy [odb::dbInst_create $block [$driver getMaster] ${::eco_name}_split_$added]
            set output [new_net ${::eco_name}_split_net]
            set input [[$driver findITerm A] getNet]
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $output
            foreach point $far {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $output
            }
            touch $input
            touch $net
            $copy setLocation $dx $dy
            $copy setPlacementStatus PLACED
            lappend placed_insts $copy
            incr added
        }
        size {
            lassign $words - name master_name
            set found [get_cells -quiet $name]
            set inst [expr {[llength $found] == 1 ? [sta::sta_to_db_inst $found] : "NULL"}]
            set master [[ord::get_db] findMaster $master_name]
            if {$inst eq "NULL" || $master eq "NULL"} {
                error "eco_patch: cannot size $name to $master_name"
            }
            $inst swapMaster $master
            $inst setPlacementStatus PLACED
            lappend placed_insts $inst
        }
        retap {
            # A clock pin to the nearest leaf buffer of the same tree (its name's clock suffix).
            set iterm [find_iterm [lindex $words 1]]
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            # Leaf buffers are clkbuf_leaf_N_TREE, and clkbuf_L_N__f_TREE below a clock gate.
            set leaf_name {^clkbuf_(?:leaf_[0-9]+|[0-9]+_[0-9]+__f)_(.*)$}
            if {$driver eq "" || ![regexp $leaf_name [$driver getName] - tree]} {
                error "eco_patch: [lindex $words 1] is not on a leaf of the tree"
            }
            # A leaf named after the pin is taken instead of the nearest.
            lassign [[$iterm getInst] getLocation] x y
            set wanted [lindex $words 2]
            set best ""
            set best_distance 0
            # A named buffer that is not a leaf, such as one that an earlier edit of the same plan
            # inserted, is taken as it is.
            if {$wanted ne "" && ![regexp $leaf_name $wanted]} {
                set best [$block findInst $wanted]
                if {$best eq "NULL" || [$best findITerm Y] eq "NULL"} {
                    error "eco_patch: no buffer $wanted for [lindex $words 1]"
                }
                lassign [$best getLocation] lx ly
                set best_distance [expr {abs($lx - $x) + abs($ly - $y)}]
            }
            set candidates {}
            if {$best eq ""} {
                set candidates [$block getInsts]
            }
            foreach inst $candidates {
                if {$inst eq $driver || ![regexp $leaf_name [$inst getName] - other_tree] || $other_tree ne $tree} {
                    continue
                }
                if {$wanted ne "" && [$inst getName] ne $wanted} {
                    continue
                }
                lassign [$inst getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                error "eco_patch: no leaf $wanted of the tree for [lindex $words 1]"
            }
            set new_net [[$best findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $new_net
            touch $net
            touch $new_net
            puts "eco_patch: [lindex $words 1] from [$driver getName] to [$best getName], [expr {$best_distance / $dbu}] um away"
        }
        move {
            lassign $words - name x y
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_patch: no instance $name"
            }
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend placed_insts $inst
        }
        default {
            error "eco_patch: cannot read '$edit'"
        }
    }
}
puts "eco_patch: [llength $edits] edits, $added cells added, $removed removed"

# LEGALIZATION
# Only the new and moved cells may move: the rest are locked, and get their status back after.
global_connect
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $placed_insts $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
# With ECO_PAD_SITES set, the new and moved cells keep that many sites clear on each side, so
# that they do not take the routing access of a neighbour's pin.
if {[info exists ::env(ECO_PAD_SITES)] && $::env(ECO_PAD_SITES) > 0 && [llength $placed_insts] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $placed_insts {$inst getName}]] \
        -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
foreach inst $placed_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# NEIGHBOURS
# The detailed router stopped on the top (DRT-1231, an untouched flop's pin beside a new cell left
# without an access point). With ECO_NEIGHBOUR_HALO_UM set, every cell within that distance of a
# new or moved cell has its nets routed again too.
set halo [expr {[info exists ::env(ECO_NEIGHBOUR_HALO_UM)] ? round($::env(ECO_NEIGHBOUR_HALO_UM) * $dbu) : 0}]
if {$halo > 0} {
    set boxes {}
    foreach inst $placed_insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set neighbours 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                foreach iterm [$inst getITerms] {
                    touch [$iterm getNet]
                }
                incr neighbours
                break
            }
        }
    }
    puts "eco_patch: $neighbours cells within the halo of a new or moved cell"
}

# PINS WITHOUT ACCESS
# On a routed top, the detailed router stopped in its second or third iteration with DRT-1231 on
# untouched flops' pins far from any new cell (runs E10 to E12). ECO_REROUTE_PINS names a file of
# such pins, one a line ('#' starts a comment), whose nets lose their wires as well.
proc pin_net {name} {
    set block [ord::get_db_block]
    set cut [string last "/" $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco_patch: no pin $name"
    }
    return [$iterm getNet]
}
if {[info exists ::env(ECO_REROUTE_PINS)] && $::env(ECO_REROUTE_PINS) ne ""} {
    set handle [open $::env(ECO_REROUTE_PINS)]
    set listed 0
    while {[gets $handle line] >= 0} {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} {
            continue
        }
        touch [pin_net $line]
        incr listed
    }
    close $handle
    puts "eco_patch: $listed listed pins have their nets routed again"
}

# ROUTING
# Only the touched nets lose their wires; the rest keep theirs, and the detailed router routes
# what has none.
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco_patch: $rerouted nets to route again"
global_route -end_incremental -allow_congestion
# Where the router still stops with DRT-1231, the pins it names lose their nets' wires and it runs
# again, up to ECO_ROUTE_TRIES times in all; the guides of those nets stay from the routed database.
set tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 1}]
for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/patch_drc.rpt -verbose 1} message]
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
        puts "eco_patch: try $try stopped at $pin without an access point: [$net getName] loses its wires"
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# PARTITION CLOCK BRANCH AND BALANCE
# A partition's registers see the top's arrival at its clock pin plus its own insertion delay, which
# its slow view gives as min_ and max_clock_tree_path. Each partition clock pin gets a chain of buffers from
# a root buffer at the clock port, one every CLOCK_SEGMENT_UM. The early chains then get delay
# buffers, and the top's own tree gets delay stages next to the port, until every partition's
# registers and the top's registers arrive within CLOCK_BALANCE_TOLERANCE_PS of the latest.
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
    if {$worst eq ""} {
        utl::error FLW 9421 "clock_balance: no clk arrival at [get_full_name $pin]"
    }
    return $worst
}

# The midpoint of the view's earliest and latest register, as the mean that port budgets use.
proc view_insertion {master} {
    set path $::env(ACL_VIEWS)/$master/${master}_SS.lib
    set text [read [open $path]]
    set values {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 9420 "clock_balance: no ${kind}_clock_tree_path in $path"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}]
}

proc update_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# A clock buffer at (x, y) in database units, driven by net input, driving a new net.
proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}


# CLOCK NETS BELOW A NET
# Through buffers only, so that a search stops at clock gates, registers and partitions.
proc buffered_nets {start} {
    set nets [list $start]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
                lappend nets $output
            }
        }
    }
    return $nets
}

proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::register_clock_pins [$iterm getName]]} {
            lappend pins [$iterm getName]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [rise_arrival [sta::find_pin $pin]]}]
    }
    return [expr {$total / [llength $pins]}]
}

# A buffer ahead of an input pin, at the pin's cell.
proc buffer_ahead {name master iterm} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $iterm disconnect
    set output [clock_buffer $name $master $net $x $y]
    $iterm connect $output
    return $output
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set segment [expr {$::env(CLOCK_SEGMENT_UM) * $dbu}]
set lane [expr {round($::env(CLOCK_LANE_UM) * $dbu)}]
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set root_x [$port_box xMin]
set root_y $lane

# REGISTER CLOCK PINS
set_propagated_clock [all_clocks]
update_arrivals
set ::register_clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in {acl_slice acl_frontend}} {
        continue
    }
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [sta::get_name $clock]
    }
    if {$names eq "clk"} {
        dict set ::register_clock_pins [[sta::sta_to_db_pin $pin] getName] 1
    }
}

# TREE BUFFERS AT THEIR LOADS
# The tree builder puts branch buffers over the partitions, and legalization moves them into the
# nearest channel, which may lie across a slice from the leaves they drive (A05: clknet_4_8_0 ran
# 183 um from the channel west of u_slice2 to the stage-2 port registers east of it, at 364 ps
# of slew). A tree buffer whose loads' centroid lies over CLOCK_RECENTRE_UM away goes to that
# centroid, leaves first, and is legalized next to its loads before any arrival is read.
set recentre [expr {$::env(CLOCK_RECENTRE_UM) * $dbu}]
set recentred 0
for {set pass 0} {$pass < 4} {incr pass} {
    set pass_moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $loads]}]
        set centre_y [expr {$sum_y / [llength $loads]}]
        lassign [$inst getLocation] x y
        if {abs($centre_x - $x) + abs($centre_y - $y) > $recentre} {
            $inst setLocation $centre_x $centre_y
            incr pass_moved
        }
    }
    if {$pass_moved == 0} {
        break
    }
    # The stage has no DETAIL_PLACEMENT_ARGS, so the placement stage's reach is repeated here.
    detailed_placement -max_displacement {200 100}
    incr recentred $pass_moved
}
puts "clock_balance: $recentred tree buffers moved to their loads"

# LONG TREE NETS
# A buffer moved to its loads leaves its input net longer: in E26 the level-1 net
# clkbuf_1_0_1_clk_regs drove a child 225 um away, which took 141 ps once routed against 60 ps on
# the matching net of the east half, and the west half then arrived 80 ps late. Every tree load
# further than CLOCK_SEGMENT_UM from its driver gets a chain of buffers along the way, one a
# segment, so that the routed wire is what the estimate saw.
set repeated 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] driver_x driver_y
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
        set hops [expr {int(ceil(double($distance) / $segment)) - 1}]
        if {$hops < 1} {
            continue
        }
        set net $output
        for {set hop 1} {$hop <= $hops} {incr hop} {
            set x [expr {$driver_x + ($load_x - $driver_x) * $hop / ($hops + 1)}]
            set y [expr {$driver_y + ($load_y - $driver_y) * $hop / ($hops + 1)}]
            set net [clock_buffer clock_repeat_${repeated}_$hop BUFx12f_ASAP7_75t_L $net $x $y]
        }
        $iterm disconnect
        $iterm connect $net
        incr repeated
    }
}
if {$repeated > 0} {
    detailed_placement -max_displacement {200 100}
}
puts "clock_balance: $repeated long tree branches given repeaters"
update_arrivals

# FREE TREE AND GATED BRANCHES
# The tree builder balances a clock gate's CLK pin with the registers, so the registers behind the
# gate arrive late by the gate and its own subtree (about 90 ps at SS). Each gate is moved to a tap
# of the free tree that leads by that insertion. Leaves that lead the registers' median by more
# than half of CLOCK_TRIM_WINDOW_PS get delay buffers ahead of their leaf buffer, and late leaves
# are moved to an earlier tap, as the gates. A tap drives a buffer placed at it, so that the new
# branch adds one input to the tap's net and slows no other leaf. Two passes settle the loads.
proc free_leaves {nets} {
    set leaves {}
    foreach net $nets {
        set pins [register_pins $net]
        set branches 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr branches
            }
        }
        # A delay ahead of a buffer that also feeds other buffers would reach the leaves below twice.
        if {[llength $pins] > 0 && $branches == 0} {
            lappend leaves [list $net $pins [mean_arrival $pins]]
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set window [expr {$::env(CLOCK_TRIM_WINDOW_PS) * 1e-12}]
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE_PS) * 1e-12}]
set hop_delay 18e-12
set wire_delay 0.15e-12
# A far tap's chain of hop buffers reads differently once routed, while delay buffers beside the
# gate do not, so each micron weighs as much as a picosecond of lead.
set distance_cost 1.0e-12
set trimmed 0
set gate_delays 0
set gate_index 0
set gates {}
foreach net [buffered_nets $port_net] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] \
            && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $inst
        }
    }
}

for {set pass 0} {$pass < 2} {incr pass} {
    set free_nets [buffered_nets $port_net]
    set leaves [free_leaves $free_nets]

    # LEAF TRIM
    set weighted {}
    foreach leaf $leaves {
        foreach pin [lindex $leaf 1] {
            lappend weighted [lindex $leaf 2]
        }
    }
    set weighted [lsort -real $weighted]
    set median [lindex $weighted [expr {[llength $weighted] / 2}]]
    set floor [expr {$median - $window / 2}]
    set pass_trimmed 0
    for {set round 0} {$round < 6} {incr round} {
        set early 0
        foreach leaf $leaves {
            lassign $leaf net pins arrival
            set driver [driver_of $net]
            if {$arrival < $floor && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                buffer_ahead clock_trim_$trimmed BUFx4_ASAP7_75t_L [[$driver getInst] findITerm A]
                incr trimmed
                incr pass_trimmed
                incr early
            }
        }
        if {$early == 0} {
            break
        }
        update_arrivals
        set leaves [lmap leaf $leaves {list [lindex $leaf 0] [lindex $leaf 1] [mean_arrival [lindex $leaf 1]]}]
    }
    set free_pins [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]
    set free_mean [mean_arrival $free_pins]
    puts [format "clock_balance: pass %d, %d leaves, median %.1f ps, %d trim buffers, free registers %.1f ps" \
        $pass [llength $leaves] [expr {$median * 1e12}] $pass_trimmed [expr {$free_mean * 1e12}]]

    # TAPS
    set taps {}
    foreach net $free_nets {
        set driver [driver_of $net]
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lassign [[$driver getInst] getLocation] x y
            lappend taps [list $net [rise_arrival [sta::find_pin [$driver getName]]] $x $y]
        }
    }
    set retaps {}
    foreach gate $gates {
        set gated_pins {}
        foreach net [buffered_nets [[$gate findITerm GCLK] getNet]] {
            set gated_pins [concat $gated_pins [register_pins $net]]
        }
        if {[llength $gated_pins] > 0 && ($pass == 0 || abs([mean_arrival $gated_pins] - $free_mean) > $window / 2)} {
            lappend retaps [list $gate [$gate findITerm CLK] $gated_pins]
        }
    }
    foreach leaf $leaves {
        lassign $leaf net pins arrival
        set driver [driver_of $net]
        if {$arrival - $free_mean > $window / 2 && $driver ne ""} {
            lappend retaps [list [$driver getInst] [[$driver getInst] findITerm A] $pins]
        }
    }

    # RETAP
    foreach retap $retaps {
        lassign $retap gate clock_pin gated_pins
        incr gate_index
        set insertion [expr {[mean_arrival $gated_pins] - [rise_arrival [sta::find_pin [$clock_pin getName]]]}]
        lassign [$gate getLocation] gate_x gate_y
        set wanted [expr {$free_mean - $insertion}]
        set hop_buffers {}
        set count 0
        set old_net [$clock_pin getNet]
        for {set attempt 0} {$attempt < 3} {incr attempt} {
            # A tap that leads, counting a hop buffer per segment of distance. Each picosecond of
            # lead costs delay buffers and each micron loads the tree, so both count against it.
            set best ""
            foreach tap $taps {
                lassign $tap net arrival x y
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                set hops [expr {max(1, int(ceil(double($distance) / $segment)))}]
                set lead [expr {$wanted - $arrival - $hops * $hop_delay - $distance / double($dbu) * $wire_delay}]
                if {$lead < 0} {
                    continue
                }
                set cost [expr {$lead + $distance / double($dbu) * $distance_cost}]
                if {$best eq "" || $cost < [lindex $best 4]} {
                    set best [list $tap $lead $distance $hops $cost]
                }
            }
            if {$best eq ""} {
                utl::warn FLW 9422 "clock_balance: no tap leads [$gate getName] by [format %.1f [expr {$insertion * 1e12}]] ps"
                break
            }
            lassign $best tap lead distance hops cost
            lassign $tap net arrival tap_x tap_y
            foreach inst $hop_buffers {
                set output [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
            set hop_buffers {}
            $clock_pin disconnect
            $clock_pin connect $net
            for {set hop 0} {$hop < $hops} {incr hop} {
                set x [expr {$tap_x + ($gate_x - $tap_x) * $hop / $hops}]
                set y [expr {$tap_y + ($gate_y - $tap_y) * $hop / $hops}]
                set input [$clock_pin getNet]
                $clock_pin disconnect
                set hop_name gate_clock_${gate_index}_${attempt}_$hop
                $clock_pin connect [clock_buffer $hop_name BUFx12f_ASAP7_75t_L $input $x $y]
                lappend hop_buffers [$block findInst $hop_name]
            }
            update_arrivals
            while {$free_mean - [mean_arrival $gated_pins] > $tolerance && $count < 12} {
                buffer_ahead gate_delay_$gate_delays BUFx4_ASAP7_75t_L $clock_pin
                lappend hop_buffers [$block findInst gate_delay_$gate_delays]
                incr gate_delays
                incr count
                update_arrivals
            }
            set late [expr {[mean_arrival $gated_pins] - $free_mean}]
            if {$late <= $tolerance} {
                break
            }
            set wanted [expr {$wanted - $late}]
            set count 0
        }
        puts [format "clock_balance: %s insertion %.1f ps, tap %.1f um away, %d delay buffers, registers %.1f ps" \
            [$gate getName] [expr {$insertion * 1e12}] [expr {$distance / double($dbu)}] $count \
            [expr {[mean_arrival $gated_pins] * 1e12}]]
    }

    # Buffers of old branches that now drive nothing go.
    set removed 1
    set unloaded 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
                if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
                    continue
                }
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                set removed 1
                incr unloaded
            }
        }
    }
    update_arrivals
    puts "clock_balance: pass $pass, [llength $retaps] branches moved, $unloaded unloaded clock buffers removed"
}

set root_net [clock_buffer partition_clock_root BUFx12f_ASAP7_75t_L $port_net $root_x $root_y]

# BRANCHES
# Along the south strip at the lane's height, then up to the pin. The partitions of one master hang
# from one shared buffer, in pairs of neighbours: a chain to the pair's midpoint, then a chain to
# each pin, every chain of a master with the same number of stages. The four slices so get equal
# wires, which keep them equal once routed, where delay buffers of their own did not (31 ps apart
# in E19). Their balance buffers go ahead of the shared buffer.
proc clock_chain {prefix net from_x to_x stages lane_y end_y} {
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$from_x + ($to_x - $from_x) * $stage / $stages}]
        set y [expr {$stage == $stages ? $end_y : $lane_y}]
        set net [clock_buffer ${prefix}_$stage BUFx12f_ASAP7_75t_L $net $x $y]
    }
    return $net
}

proc pin_x_of {name} {
    set box [[[ord::get_db_block] findInst $name] findITerm clk]
    set box [$box getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set masters [dict create]
foreach name $::partition_clock_pins {
    dict lappend masters [[[$block findInst $name] getMaster] getName] $name
}
set ::shared_clock_buffers [dict create]
dict for {master names} $masters {
    set shared_net [clock_buffer partition_clock_$master BUFx12f_ASAP7_75t_L $root_net $root_x $root_y]
    dict set ::shared_clock_buffers $master [$block findInst partition_clock_$master]
    set names [lsort -command {apply {{a b} {expr {[pin_x_of $a] - [pin_x_of $b]}}}} $names]
    set pairs {}
    if {[llength $names] % 2 == 0} {
        foreach {first second} $names {
            lappend pairs [list $first $second]
        }
    } else {
        foreach name $names {
            lappend pairs [list $name]
        }
    }
    set pair_stages 1
    set pin_stages 1
    foreach pair $pairs {
        set middle [expr {[tcl::mathop::+ {*}[lmap name $pair {pin_x_of $name}]] / [llength $pair]}]
        set pair_stages [expr {max($pair_stages, int(ceil(abs($middle - $root_x) / double($segment))))}]
        foreach name $pair {
            set pin_stages [expr {max($pin_stages, int(ceil(abs([pin_x_of $name] - $middle) / double($segment))))}]
        }
    }
    set pair_index 0
    foreach pair $pairs {
        set middle [expr {[tcl::mathop::+ {*}[lmap name $pair {pin_x_of $name}]] / [llength $pair]}]
        set pair_net [clock_chain partition_clock_${master}_pair$pair_index $shared_net \
            $root_x $middle $pair_stages $root_y $root_y]
        foreach name $pair {
            set iterm [[$block findInst $name] findITerm clk]
            set pin_y [[$iterm getBBox] yMin]
            set net [clock_chain partition_clock_[string map {. _} $name] $pair_net \
                $middle [pin_x_of $name] $pin_stages $root_y [expr {$pin_y - $lane}]]
            $iterm connect $net
        }
        incr pair_index
    }
    puts "clock_balance: $master, [llength $names] pins in [llength $pairs] branches, $pair_stages + $pin_stages stages each"
}
set_propagated_clock [all_clocks]
update_arrivals

# ARRIVALS
proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in {acl_slice acl_frontend}} {
            continue
        }
        set names {}
        foreach clock [get_property $pin clocks] {
            lappend names [sta::get_name $clock]
        }
        if {$names ne "clk"} {
            continue
        }
        set total [expr {$total + [rise_arrival $pin]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc partition_arrival {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {[rise_arrival [get_pins $name/clk]] + [view_insertion [$master getName]]}]
}

# BALANCE
# The latest partition sets the target, and the top's registers aim CLOCK_TOP_OFFSET_PS after it.
# The top's tree is delayed up to that first; if a stage overshoots, the target moves up with the
# registers. Then each partition gets delay buffers up to the target. Steps are never taken back,
# so the loop ends.
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE_PS) * 1e-12}]
set offset [expr {$::env(CLOCK_TOP_OFFSET_PS) * 1e-12}]
set target 0.0
foreach name $::partition_clock_pins {
    set target [expr {max($target, [partition_arrival $name])}]
}
set register_stages 0
set registers [register_mean]
while {$target + $offset - $registers > $tolerance && $register_stages < 20} {
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] getName] ne "partition_clock_root" && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set delayed [clock_buffer register_clock_delay_$register_stages BUFx8_ASAP7_75t_L $port_net \
        [expr {$root_x - $lane}] $root_y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    incr register_stages
    update_arrivals
    set registers [register_mean]
}
set target [expr {max($target, $registers - $offset)}]

set added 0
dict for {master names} $masters {
    set shared [dict get $::shared_clock_buffers $master]
    set count 0
    while {$count < 20} {
        set latest [tcl::mathfunc::max {*}[lmap name $names {partition_arrival $name}]]
        if {$target - $latest <= $tolerance} {
            break
        }
        buffer_ahead clock_balance_$added BUFx4_ASAP7_75t_L [$shared findITerm A]
        incr added
        incr count
        update_arrivals
    }
}

set arrivals [lmap pin [dict keys $::register_clock_pins] {rise_arrival [sta::find_pin $pin]}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
puts [format "clock_balance: %d top registers, widest %.1f ps from their mean" [llength $arrivals] [expr {$spread * 1e12}]]
puts [format "clock_balance: top registers %.1f ps, %d register delay stages, %d partition delay buffers" \
    [expr {[register_mean] * 1e12}] $register_stages $added]
foreach name $::partition_clock_pins {
    set master [[[$block findInst $name] getMaster] getName]
    puts [format "clock_balance: %s pin %.1f ps + insertion %.1f ps = %.1f ps" $name \
        [expr {[rise_arrival [get_pins $name/clk]] * 1e12}] [expr {[view_insertion $master] * 1e12}] \
        [expr {[partition_arrival $name] * 1e12}]]
}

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set segment [expr {$::env(CLOCK_SEGMENT_UM) * $dbu}]
set lane [expr {round($::env(CLOCK_LANE_UM) * $dbu)}]
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set root_x [$port_box xMin]
set root_y $lane
set root_net [clock_buffer partition_clock_root BUFx12f_ASAP7_75t_L $port_net $root_x $root_y]

# BRANCHES
# Along the south strip at the lane's height, then up to the pin.
foreach name $::partition_clock_pins {
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
    set distance [expr {abs($pin_x - $root_x)}]
    set stages [expr {max(1, int(ceil(double($distance) / $segment)))}]
    set net $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$root_x + ($pin_x - $root_x) * $stage / $stages}]
        set y [expr {$stage == $stages ? $pin_y - $lane : $root_y}]
        set net [clock_buffer partition_clock_[string map {. _} $name]_$stage BUFx12f_ASAP7_75t_L $net $x $y]
    }
    $iterm connect $net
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
# The latest partition sets the target. The top's tree is delayed up to it first; if a stage
# overshoots, the target moves up to the registers. Then each partition gets delay buffers up to
# the target. Steps are never taken back, so the loop ends.
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE_PS) * 1e-12}]
set target 0.0
foreach name $::partition_clock_pins {
    set target [expr {max($target, [partition_arrival $name])}]
}
set register_stages 0
set registers [register_mean]
while {$target - $registers > $tolerance && $register_stages < 20} {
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
set target [expr {max($target, $registers)}]

set added 0
foreach name $::partition_clock_pins {
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    set count 0
    while {$target - [partition_arrival $name] > $tolerance && $count < 20} {
        set net [$iterm getNet]
        $iterm disconnect
        set delayed [clock_buffer clock_balance_$added BUFx4_ASAP7_75t_L $net [$box xMin] [expr {[$box yMin] - $lane}]]
        $iterm connect $delayed
        incr added
        incr count
        update_arrivals
    }
}

puts [format "clock_balance: top registers %.1f ps, %d register delay stages, %d partition delay buffers" \
    [expr {[register_mean] * 1e12}] $register_stages $added]
foreach name $::partition_clock_pins {
    set master [[[$block findInst $name] getMaster] getName]
    puts [format "clock_balance: %s pin %.1f ps + insertion %.1f ps = %.1f ps" $name \
        [expr {[rise_arrival [get_pins $name/clk]] * 1e12}] [expr {[view_insertion $master] * 1e12}] \
        [expr {[partition_arrival $name] * 1e12}]]
}

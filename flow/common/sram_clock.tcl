# SRAM CLOCK TREE
# The macro clock pins taken off in pre_cts.tcl get a tree of their own from the clock port: a
# root buffer, a trunk buffer for each macro column (behind a repeater with SRAM_REPEATER), and one
# branch buffer for every SRAM_BRANCH_SIZE macros along the column, which drives their pins. Delay
# stages are then added next to the port, in front of either tree, until the macros lead the
# registers' mean arrival at the slow corner by SRAM_LEAD_PS within SRAM_LEAD_TOLERANCE_PS. The
# lead gives the read-and-AND path time and covers the macros' input hold, and a tree apart from
# the registers' keeps the gated branches balanced.
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
        }
    }
    $paths finish
    return $worst
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 9410 "sram_clock: no clock arrival found"
    }
    return [expr {$total / $count}]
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
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set inset [expr {round($::env(SRAM_BUFFER_INSET_UM) * $dbu)}]

if {[llength $::sram_clock_pins] > 0} {
    set port_box [[$block findBTerm clk] getBBox]
    set root_x [$port_box xMin]
    set root_y [expr {[$port_box yMax] + $inset}]
    set root_net [clock_buffer sram_clock_root BUFx12f_ASAP7_75t_L \
        [[$block findBTerm clk] getNet] $root_x $root_y]

    # Macro pins by column, west and east of the centre
    set columns [dict create]
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set spine [expr {[info exists ::env(SRAM_CLOCK_SPINE)] && $::env(SRAM_CLOCK_SPINE)
                         && [[[$iterm getInst] getMaster] getName] eq "fakeram7_128x64"}]
        if {$spine} {
            dict lappend columns spine [list $y $x $iterm]
        } elseif {$x < $centre_x} {
            dict lappend columns west [list $y $x $iterm]
        } else {
            dict lappend columns east [list $y $x $iterm]
        }
    }

    # A spine macro hangs from the west trunk, so that its branch sees a column's wire and stages
    # rather than a short one from the root beside it.
    set sides [dict keys $columns]
    if {"spine" in $sides} {
        set sides [concat [lsearch -all -inline -not -exact $sides spine] spine]
    }
    foreach side $sides {
        set pins [lsort -real -index 0 [dict get $columns $side]]
        set pin_x [lindex $pins 0 1]
        # A spine macro in R0 faces west, as the east column does.
        set column_x [expr {$side eq "west" ? $pin_x + $inset : $pin_x - $inset}]
        set low [lindex $pins 0 0]
        set high [lindex $pins end 0]
        set middle [expr {($low + $high) / 2}]
        if {$side eq "spine"} {
            set trunk_net [[[$block findInst sram_clock_trunk_west] findITerm Y] getNet]
        } else {
            set trunk_input $root_net
            if {$::env(SRAM_REPEATER)} {
                set trunk_input [clock_buffer sram_clock_repeater_$side BUFx8_ASAP7_75t_L $root_net \
                    [expr {($root_x + $column_x) / 2}] [expr {($root_y + $middle) / 2}]]
            }
            # Eight rows off the middle, so that the trunk does not sit on a branch buffer's rails.
            set trunk_net [clock_buffer sram_clock_trunk_$side BUFx12f_ASAP7_75t_L $trunk_input \
                $column_x [expr {$middle + round(2.16 * $dbu)}]]
        }
        set groups {}
        for {set first 0} {$first < [llength $pins]} {incr first $::env(SRAM_BRANCH_SIZE)} {
            lappend groups [lrange $pins $first [expr {$first + $::env(SRAM_BRANCH_SIZE) - 1}]]
        }
        set index 0
        foreach group $groups {
            set total 0
            foreach pin $group {
                set total [expr {$total + [lindex $pin 0]}]
            }
            set branch_net [clock_buffer sram_clock_branch_${side}_$index BUFx12f_ASAP7_75t_L \
                $trunk_net $column_x [expr {$total / [llength $group]}]]
            foreach pin $group {
                [lindex $pin 2] connect $branch_net
            }
            incr index
        }
    }

    set_propagated_clock [all_clocks]
    update_arrivals
    set register_pins {}
    set sram_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in {fakeram_256x64 fakeram7_128x64}} {
            lappend sram_pins $pin
        } else {
            lappend register_pins $pin
        }
    }
    set register_mean [mean_arrival $register_pins]
    set lead [expr {$::env(SRAM_LEAD_PS) * 1e-12}]
    set tolerance [expr {$::env(SRAM_LEAD_TOLERANCE_PS) * 1e-12}]

    # Delay stages next to the port: in front of the macro root when the lead is too long, in front
    # of the register tree when it is too short
    set port_net [[$block findBTerm clk] getNet]
    set root [$block findInst sram_clock_root]
    set macro_stages 0
    set register_stages 0
    for {set step 0} {$step < 10} {incr step} {
        set offset [expr {$register_mean - [mean_arrival $sram_pins] - $lead}]
        if {abs($offset) <= $tolerance} {
            break
        }
        if {$offset > 0} {
            set input [[$root findITerm A] getNet]
            [$root findITerm A] disconnect
            set delayed [clock_buffer sram_clock_delay_$macro_stages BUFx4_ASAP7_75t_L $input $root_x $root_y]
            [$root findITerm A] connect $delayed
            incr macro_stages
        } else {
            set loads {}
            foreach iterm [$port_net getITerms] {
                if {![string match sram_clock_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            set delayed [clock_buffer register_clock_delay_$register_stages BUFx8_ASAP7_75t_L $port_net \
                [expr {$root_x - $inset}] $root_y]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $delayed
            }
            incr register_stages
        }
        update_arrivals
        set register_mean [mean_arrival $register_pins]
    }
    set stages "$macro_stages macro and $register_stages register delay stages"

    set sram_mean [mean_arrival $sram_pins]
    puts [format "sram_clock: registers %.1f ps, macros %.1f ps, lead %.1f ps, %s" \
        [expr {$register_mean * 1e12}] [expr {$sram_mean * 1e12}] \
        [expr {($register_mean - $sram_mean) * 1e12}] $stages]
    foreach pin $sram_pins {
        puts [format "sram_clock: %s lead %.1f ps" [get_full_name $pin] \
            [expr {($register_mean - [rise_arrival $pin]) * 1e12}]]
    }
}

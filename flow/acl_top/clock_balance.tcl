# PARTITION CLOCK BALANCE
# A partition's registers see the top's arrival at its clock pin plus its own insertion delay, which
# its slow view gives as max_clock_tree_path. Each partition clock pin is moved along the top's tree
# until that sum lies within CLOCK_BALANCE_TOLERANCE_PS of the top registers' mean arrival: up to
# the net feeding its buffer when late, behind a new delay buffer when early.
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

proc view_insertion {master} {
    set path $::env(ACL_VIEWS)/$master/${master}_SS.lib
    set text [read [open $path]]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
        utl::error FLW 9420 "clock_balance: no max_clock_tree_path in $path"
    }
    return [expr {$value * 1e-12}]
}

proc update_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
update_arrivals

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
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
set register_mean [expr {$total / $count}]
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE_PS) * 1e-12}]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
puts [format "clock_balance: top register mean arrival %.1f ps over %d registers" [expr {$register_mean * 1e12}] $count]

set added 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {acl_slice acl_frontend}} {
        continue
    }
    set insertion [view_insertion $master]
    set iterm [$inst findITerm clk]
    set sta_pin [get_pins [$inst getName]/clk]
    for {set step 0} {$step < 12} {incr step} {
        set offset [expr {[rise_arrival $sta_pin] + $insertion - $register_mean}]
        if {abs($offset) <= $tolerance} {
            break
        }
        set net [$iterm getNet]
        if {$offset > 0} {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set buffer [$driver getInst]
            $iterm disconnect
            $iterm connect [[$buffer findITerm A] getNet]
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
        } else {
            set buffer [odb::dbInst_create $block $delay_master clock_balance_$added]
            set output [odb::dbNet_create $block clock_balance_${added}_net]
            $output setSigType CLOCK
            incr added
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $iterm connect $output
            set box [$iterm getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
        }
        update_arrivals
    }
    puts [format "clock_balance: %s pin %.1f ps + insertion %.1f ps, offset %.1f ps" [$inst getName] \
        [expr {[rise_arrival $sta_pin] * 1e12}] [expr {$insertion * 1e12}] \
        [expr {([rise_arrival $sta_pin] + $insertion - $register_mean) * 1e12}]]
}
puts "clock_balance: $added delay buffers added"

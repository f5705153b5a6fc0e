# SRAM CLOCK LEAD
# After the balanced tree is built, each macro clock pin is moved from its leaf net to the net
# that feeds the leaf buffer, one level at a time, while its lead on the registers' mean arrival
# at the slow corner stays below SRAM_LEAD_PS. The lead gives the read-and-AND path time and
# covers the macros' input hold. A leaf buffer left without loads is removed.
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

if {[llength $::sram_clock_pins] > 0} {
    set total 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in {fakeram_256x64 fakeram7_128x64}} {
            continue
        }
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 9410 "sram_clock: no register clock arrival found"
    }
    set register_mean [expr {$total / $count}]
    set lead [expr {$::env(SRAM_LEAD_PS) * 1e-12}]
    set tolerance [expr {$::env(SRAM_LEAD_TOLERANCE_PS) * 1e-12}]

    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set sta_pin [get_pins $inst_name/$pin_name]
        while {$register_mean - [rise_arrival $sta_pin] < $lead - $tolerance} {
            set leaf [$iterm getNet]
            set driver [net_driver $leaf]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set parent [[$buffer findITerm A] getNet]
            set before [rise_arrival $sta_pin]
            $iterm disconnect
            $iterm connect $parent
            update_arrivals
            if {$register_mean - [rise_arrival $sta_pin] > $lead + $tolerance} {
                $iterm disconnect
                $iterm connect $leaf
                update_arrivals
                break
            }
            if {[llength [$leaf getITerms]] == 1} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $leaf
                update_arrivals
            }
        }
        puts [format "sram_clock: %s/%s on %s, lead %.1f ps" $inst_name $pin_name \
            [[$iterm getNet] getName] [expr {($register_mean - [rise_arrival $sta_pin]) * 1e12}]]
    }
    puts [format "sram_clock: register mean arrival %.1f ps" [expr {$register_mean * 1e12}]]
}

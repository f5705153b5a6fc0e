# PORT REGISTER BALANCE ON A FIRST GLOBAL ROUTE
# The stage routes the D2 top once here, balances its port registers on that route's parasitics,
# and then routes it again and repairs it as it would without this step, so that the stage's own
# repair and its routing see the balanced tree. A repair run by this hook after the stage's own
# (repair_timing on a database edited by the balance) stopped with EST-0104 on the global route's
# parasitics and crashed on placement estimates.
source $::env(ACL_ROOT)/flow/common/pre_global_route.tcl
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

# Sign-off holds every register on a port path within 5% of the period (44.4 ps) of those
# registers' mean clock arrival. The tree's balance (flow/acl_top/clock_balance.tcl) reads
# placement estimates with M5's wire, and the global route reads the tree differently: at
# c95b5c3's global route the registers of pass-through stage 2 arrived 20 to 100 ps before the
# port registers' mean at SS, those of stage 1 up to 41 ps after it, and the late stage-1
# registers missed input hold by up to 16 ps at FF (H02, routed, had stage 2 up to 47.6 ps early).
# The target is fixed once: the latest clock net's mean of port registers less D2_PORT_LEAD_PS.
# Each round, the registers of every clock net whose port registers' mean lies over
# D2_PORT_SLACK_PS before the target get one BUFx4 more ahead of them, at their centroid, while
# the net's other loads (tree buffers, clock gates) stay, so that no other branch is delayed.
# The changed nets are routed again each round. Trials on c95b5c3's global route: a target that
# followed the mean chased it (widest 95.9 ps after 211 buffers), and several buffers a round
# overshot (205.2 ps).
proc d2_rise_arrival {pin} {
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
    return $worst
}

# Clock pins of the top registers on a path from a data input or to an output.
proc d2_port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en scan_mode}} {
            lappend inputs $port
        }
    }
    set pins {}
    foreach path_end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [$path_end pin]
    }
    foreach path_end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path_end startpoint]
    }
    set clock_pins [dict create]
    foreach pin $pins {
        if {[catch {$pin instance} inst] || $inst eq "NULL" || $inst eq ""} {
            continue
        }
        set cell [$inst cell]
        if {[$cell name] in {acl_slice acl_frontend} || [string match ICG* [$cell name]]} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$clock_pin ne ""} {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $clock_pins]
}

# {net arrivals} for each clock net that drives port registers, their mean and their count.
proc d2_port_groups {pins} {
    sta::worst_slack_cmd max
    set groups [dict create]
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [d2_rise_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 9440 "pre_global_route: no port register with a clk arrival"
    }
    return [list $groups [expr {$total / $count}] $count]
}

proc d2_is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

# insert_buffer legalizes each buffer with the detailed placer, which crashes (pointOffMacro)
# until a detailed_placement has set it up in the session. The placement is legal, so this one
# moves nothing.
log_cmd detailed_placement -max_displacement {200 100}
set d2_block [ord::get_db_block]
set d2_pins [d2_port_register_pins]
set d2_delays 0
set d2_target ""
for {set round 0} {$round <= $::env(D2_PORT_ROUNDS)} {incr round} {
    lassign [d2_port_groups $d2_pins] groups mean count
    set means [dict create]
    set widest 0.0
    dict for {name arrivals} $groups {
        dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        foreach arrival $arrivals {
            set widest [expr {max($widest, abs($arrival - $mean))}]
        }
    }
    if {$d2_target eq ""} {
        set d2_target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $::env(D2_PORT_LEAD_PS) * 1e-12}]
    }
    set early {}
    dict for {name group_mean} $means {
        if {$d2_target - $group_mean > $::env(D2_PORT_SLACK_PS) * 1e-12} {
            lappend early $name
        }
    }
    puts [format "pre_global_route: round %d, %d port registers on %d clock nets, mean %.1f ps, widest %.1f ps from it, target %.1f ps, %d nets early" \
        $round $count [dict size $groups] [expr {$mean * 1e12}] [expr {$widest * 1e12}] [expr {$d2_target * 1e12}] [llength $early]]
    if {[llength $early] == 0 || $round == $::env(D2_PORT_ROUNDS)} {
        break
    }
    log_cmd global_route -start_incremental
    foreach name $early {
        set net [$d2_block findNet $name]
        set moved [lmap iterm [$net getITerms] {
            if {![d2_is_register_clock $iterm]} continue
            set iterm
        }]
        if {[llength $moved] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $moved {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set dbu [$d2_block getDbUnitsPerMicron]
        set x [expr {double($sum_x) / [llength $moved] / $dbu}]
        set y [expr {double($sum_y) / [llength $moved] / $dbu}]
        set loads [lmap iterm $moved {sta::find_pin [$iterm getName]}]
        # insert_buffer keeps the parasitics' bookkeeping: buffers made by odb calls left the
        # stage's repair stopping with EST-0104 even after a full global route.
        # It appends a number to the names it is given.
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
            -buffer_name d2_port_delay_$d2_delays -net_name d2_port_delay_${d2_delays}_clk
        set output [[lindex $moved 0] getNet]
        set driver [lmap iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }]
        if {[llength $driver] != 1 || ![string match d2_port_delay_${d2_delays}* [[lindex $driver 0] getName]]} {
            utl::error FLW 9444 "pre_global_route: insert_buffer put no d2_port_delay_$d2_delays ahead of [[lindex $moved 0] getName]"
        }
        $output setSigType CLOCK
        incr d2_delays
    }
    global_connect
    log_cmd detailed_placement -max_displacement {200 100}
    log_cmd global_route -end_incremental
    log_cmd estimate_parasitics -global_routing
}
puts "pre_global_route: $d2_delays port delay buffers"


# SLACKS FOR A PATCH
# One corner a session (ECO_CORNER slow or fast), as sign-off times them: with both corners loaded,
# a clock's latency and some arcs mix them. Reads the routed database and its extracted parasitics,
# and writes ECO_SLACK_OUT, a line per item:
#   setup PIN SLACK_PS BUFFER...   slow: endpoints under ECO_SLACK_WINDOW_PS, with the hold buffers
#                                  on their worst setup path, endpoint first
#   hold PIN SLACK_PS START        fast: endpoints under ECO_SLACK_WINDOW_PS, with their startpoint
#   delay INSTANCE PS              fast: a hold buffer's delay on the hold path to an endpoint that
#                                  the slow corner's file (ECO_SETUP_FILE) lists with buffers
#   weak INSTANCE MASTER           slow: a BUFx2 or BUFx3 on a missed path that takes more than
#                                  ECO_WEAK_DELAY_PS
#   slew NET DRIVER SLEW_PS        slow: nets whose slew at a sink is over ECO_SLEW_FRACTION of ECO_SLEW_LIMIT_PS
#   load NET DRIVER CAP_FF         slow: nets driven by a partition's output whose capacitance is
#                                  over ECO_CAP_FRACTION (default ECO_SLEW_FRACTION) of
#                                  ECO_CAP_LIMIT_FF (the views' limit;
#                                  unset, none), and as 'slew' lines the nets whose slew at a
#                                  partition's input is over ECO_SLEW_FRACTION of ECO_PIN_SLEW_LIMIT_PS
#   port PORT DIST_UM X Y DRIVER [INPUT]
#                                  slow: an output port within the window, the distance from its
#                                  driving cell to the port, the point ECO_PORT_INSET_UM inside the
#                                  core beside the port, and the cell that drives DRIVER's input
#                                  where DRIVER is its only load (an output inverter)
#   skewmove, skewhold, skewnone   a port register far from the mean clock arrival, and the moves
#                                  that would bring it nearer (PORT REGISTER SKEW below)
#   end                            the file is complete
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(ECO_CORNER)
if {$corner ni {slow fast}} {
    error "eco_slacks: ECO_CORNER must be slow or fast, not $corner"
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_eco_in.odb
set ::clock_tree_built 1
# The SDC's port budgets refer to the register nearest the mean clock arrival when it is read
# (at_mean_arrival). Read ahead of the parasitics, as the partitions' rounds of release 1.2 do, it
# picks that register from unloaded wires: on the D2 top (H03) that reference lay about 15 ps
# early, and input hold read -20.6 ps where sign-off read -5.7 ps. ECO_SDC_AFTER_SPEF=1 reads the
# parasitics first, as sign-off does.
set sdc_after_spef [expr {[info exists ::env(ECO_SDC_AFTER_SPEF)] && $::env(ECO_SDC_AFTER_SPEF) == 1}]
if {!$sdc_after_spef} {
    read_sdc $::env(ECO_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_eco_in.spef
if {$sdc_after_spef} {
    read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

set window $::env(ECO_SLACK_WINDOW_PS)
set out [open $::env(ECO_SLACK_OUT).tmp w]

# Path ends are read first: a slack query times the design again and frees them.
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set ends {}
set weak {}
foreach path_end [sta::find_timing_paths -path_delay $path_delay -slack_max $window \
    -group_path_count 100000 -endpoint_path_count 1] {
    set buffers {}
    if {$corner eq "slow"} {
        # The path's pins run from its end back to its clock source.
        foreach pin [[$path_end path] pins] {
            if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} {
                continue
            }
            if {[string match hold* [$inst getName]]} {
                lappend buffers [$inst getName]
            }
        }
    }
    lappend ends [list [$path_end pin] $buffers [get_full_name [get_property $path_end startpoint]]]
}
foreach end $ends {
    lassign $end pin buffers start
    if {$corner eq "slow"} {
        set slack [get_property $pin slack_max]
        puts $out [join [concat setup [list [get_full_name $pin]] [format %.2f $slack] $buffers] " "]
    } else {
        set slack [get_property $pin slack_min]
        puts $out "hold [get_full_name $pin] [format %.2f $slack] $start"
    }
}

# Each hold buffer's own delay at the fast corner, read off the hold path's report, since a
# removal is bounded by it.
if {$corner eq "fast" && [info exists ::env(ECO_SETUP_FILE)] && $::env(ECO_SETUP_FILE) ne ""} {
    set delays {}
    set handle [open $::env(ECO_SETUP_FILE)]
    while {[gets $handle line] >= 0} {
        set words [split $line " "]
        if {[lindex $words 0] ne "setup" || [llength $words] < 4} {
            continue
        }
        set scratch $::env(ECO_SLACK_OUT).path
        sta::redirect_file_begin $scratch
        report_checks -path_delay min -to [get_pins [lindex $words 1]] -format full -digits 3
        sta::redirect_file_end
        set scratch_handle [open $scratch]
        set report [read $scratch_handle]
        close $scratch_handle
        file delete $scratch
        if {$report eq ""} {
            error "eco_slacks: no hold path report for [lindex $words 1]"
        }
        foreach row [split $report \n] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/Y\s+\(} $row - delay - inst]
                && [lsearch -exact [lrange $words 3 end] $inst] >= 0} {
                if {![dict exists $delays $inst] || [dict get $delays $inst] < $delay} {
                    dict set delays $inst $delay
                }
            }
        }
    }
    close $handle
    dict for {inst delay} $delays {
        puts $out "delay $inst $delay"
    }
}

# A BUFx2 or BUFx3 that takes more than ECO_WEAK_DELAY_PS on a missed setup path, as the path's
# report reads it (its input wire included).
if {$corner eq "slow"} {
    foreach end $ends {
        set pin [lindex $end 0]
        if {[get_property $pin slack_max] >= 0} {
            continue
        }
        set scratch $::env(ECO_SLACK_OUT).path
        sta::redirect_file_begin $scratch
        report_checks -path_delay max -to $pin -format full -digits 3
        sta::redirect_file_end
        set scratch_handle [open $scratch]
        set report [read $scratch_handle]
        close $scratch_handle
        file delete $scratch
        if {$report eq ""} {
            error "eco_slacks: no setup path report for [get_full_name $pin]"
        }
        foreach row [split $report \n] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/Y\s+\((BUFx[23]_\S+)\)} $row - delay - inst master]
                && $delay > $::env(ECO_WEAK_DELAY_PS)} {
                dict set weak $inst $master
            }
        }
    }
}
dict for {inst master} $weak {
    puts $out "weak $inst $master"
}

# PARTITION OUTPUTS
# The partitions' views limit each output's load (max_capacitance), and sign-off holds the top's
# nets to it. A net near the limit is listed, and the planner splits it.
if {$corner eq "slow" && [info exists ::env(ECO_CAP_LIMIT_FF)]} {
    set scene [sta::cmd_scene]
    # ECO_CAP_FRACTION (default ECO_SLEW_FRACTION) leaves room for the round's own rerouting.
    set cap_fraction [expr {[info exists ::env(ECO_CAP_FRACTION)] ? $::env(ECO_CAP_FRACTION) : $::env(ECO_SLEW_FRACTION)}]
    set cap_limit [expr {$cap_fraction * $::env(ECO_CAP_LIMIT_FF) * 1e-15}]
    set pin_slew_limit [expr {$::env(ECO_SLEW_FRACTION) * $::env(ECO_PIN_SLEW_LIMIT_PS)}]
    set seen_pins {}
    set blocks 0
    foreach inst [get_cells *] {
        if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        incr blocks
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set cap [$net capacitance $scene max]
            if {$cap > $cap_limit} {
                puts $out "load [get_full_name $net] [get_full_name $pin] [format %.2f [expr {$cap * 1e15}]]"
            }
        }
        # The views' max_transition on each data input, which sign-off holds the top's nets to.
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew <= $pin_slew_limit} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [dict exists $seen_pins [get_full_name $net]]} {
                continue
            }
            dict set seen_pins [get_full_name $net] 1
            set driver ""
            foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set driver [get_full_name [get_cells -of_objects $candidate]]
            }
            puts $out "slew [get_full_name $net] $driver [format %.1f $slew]"
        }
    }
    if {$blocks == 0} {
        error "eco_slacks: ECO_CAP_LIMIT_FF is set, and the design has no partition"
    }
}

# OUTPUT PORTS
# Each output port within the window: how far its driving cell stands from it, and where beside
# the port that cell and the one-load cell ahead of it would go. The planner moves them there when
# the port misses its setup target.
if {$corner eq "slow"} {
    set inset [expr {[info exists ::env(ECO_PORT_INSET_UM)] ? $::env(ECO_PORT_INSET_UM) : 4.0}]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    foreach end $ends {
        set pin [lindex $end 0]
        if {![$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
            continue
        }
        set bterm [$block findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL"} {
            error "eco_slacks: no block terminal for [get_full_name $pin]"
        }
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco_slacks: no cell drives [get_full_name $pin]"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set dbox [$driver getBBox]
        set distance [expr {abs([$dbox xMin] - $px) + abs([$dbox yMin] - $py)}]
        set width [expr {[$dbox xMax] - [$dbox xMin]}]
        set height [expr {[$dbox yMax] - [$dbox yMin]}]
        set margin [expr {round($inset * $dbu)}]
        set x [expr {min(max($px, [$core xMin] + $margin), [$core xMax] - $margin - $width)}]
        set y [expr {min(max($py, [$core yMin] + $margin), [$core yMax] - $margin - $height)}]
        set ahead ""
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads 0
            set source ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set source [$other getInst]
                } elseif {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 1 && $source ne "" && [llength [[$iterm getNet] getBTerms]] == 0
                && ![[$source getMaster] isBlock] && [[$source getMaster] getType] eq "CORE"
                && [regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
                set ahead [$source getName]
            }
        }
        puts $out [string trimright [format "port %s %.2f %.3f %.3f %s %s" [get_full_name $pin] \
            [expr {double($distance) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [$driver getName] $ahead]]
    }
}

if {$corner eq "slow"} {
    # The cells' Liberty limit (max_transition), in ps.
    set fraction $::env(ECO_SLEW_FRACTION)
    set limit $::env(ECO_SLEW_LIMIT_PS)
    set seen {}
    foreach pin [get_pins -hierarchical *] {
        # As sign-off judges it: cell pins, not a partition's.
        if {[sta::pin_direction $pin] ne "input" || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $fraction * $limit} {
            set net [get_nets -of_objects $pin]
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            set driver ""
            foreach candidate [get_pins -of_objects $net -filter "direction==output"] {
                set driver [get_full_name [get_cells -of_objects $candidate]]
            }
            dict set seen $name 1
            puts $out "slew $name $driver [format %.1f $slew]"
        }
    }
}
# PORT REGISTER SKEW
# Sign-off holds every register on a port path to within a share of the period of the mean clock
# arrival at the registers (ASAP7: 5%). Latencies and their mean are taken as the SDC's port budgets
# take them (/opt/signoff/sdc.tcl, which the SDC sources): midway between early and late, over every
# register. A port register captures a timed path from an input or launches one to an output. For
# each one over ECO_SKEW_FRACTION of ECO_SKEW_LIMIT_PS from the mean, two kinds of move are listed:
# taking out the balance's delay buffer nearest it on its clock path (clock_trim_*, gate_delay_*),
# which moves every register below that buffer, and moving its clock pin to another leaf buffer of
# its own tree within ECO_SKEW_REACH_UM whose registers lie nearer the mean. Each line gives the
# change of latency and the worst slacks at the moved registers' data pins and from them; the fast
# session gives the same for hold, and the planner takes the first move that the slacks allow.
#   skewmove PIN DEVIATION_PS KIND TARGET SHIFT_PS SLACK_D_PS SLACK_Q_PS   (slow; KIND remove or retap)
#   skewhold PIN KIND TARGET SHIFT_PS SLACK_D_PS SLACK_Q_PS                (fast)
#   skewend PIN KIND TARGET ENDPOINT SLACK_PS                              (fast: a hold endpoint that the
#                                  move would take under ECO_SKEW_HOLD_KEEP_PS, with its slack now)
#   skewnone PIN DEVIATION_PS                                              (slow: no move found)

# The tree builder's leaf buffers: clkbuf_leaf_N_TREE, and clkbuf_L_N__f_TREE below a clock gate.
set ::skew_leaf_name {^clkbuf_(?:leaf_[0-9]+|[0-9]+_[0-9]+__f)_(.*)$}
set ::skew_delay_name {^(clock_trim|gate_delay)_[0-9]+$}

proc skew_latencies {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne $::env(ECO_SKEW_CLOCK)} {
            continue
        }
        dict for {pin corners} $pins {
            dict set found [get_full_name $pin] [lindex [dict values $corners] 0]
        }
    }
    if {[dict size $found] == 0} {
        error "eco_slacks: no register latency of clock $::env(ECO_SKEW_CLOCK)"
    }
    return $found
}

# Names are found as they are: a pattern would read the brackets of a bus bit as a class.
proc skew_iterm {clock_pin} {
    return [sta::sta_to_db_pin [sta::find_pin $clock_pin]]
}

proc skew_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc skew_leaf {clock_pin} {
    set iterm [skew_iterm $clock_pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    return [skew_driver [$iterm getNet]]
}

# The balance's delay buffer nearest the register on its clock path, through clock gates.
proc skew_delay_buffer {clock_pin} {
    set inst [skew_leaf $clock_pin]
    for {set level 0} {$inst ne "" && $level < 40} {incr level} {
        if {[regexp $::skew_delay_name [$inst getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set inst [skew_driver [$input getNet]]
    }
    return ""
}

# The register clock pins below an instance's output, through buffers and clock gates.
proc skew_below {inst latency} {
    set pins {}
    set queue [list [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [$iterm getName]
            if {[dict exists $::skew_names $name]} {
                lappend pins [dict get $::skew_names $name]
                continue
            }
            set master [[$iterm getInst] getMaster]
            foreach output {Y GCLK} {
                set out_iterm [[$iterm getInst] findITerm $output]
                if {$out_iterm ne "NULL" && [$out_iterm getNet] ne "NULL" && ![$master isBlock]} {
                    lappend queue [$out_iterm getNet]
                }
            }
        }
    }
    return $pins
}

# The worst slack of paths that end at the registers' data pins and of paths that start at them.
proc skew_slacks {clock_pins delay} {
    set at_data 1e9
    set from_q 1e9
    foreach clock_pin $clock_pins {
        set clock [sta::find_pin $clock_pin]
        set data {}
        foreach pin [get_pins -of_objects [$clock instance] -filter "direction==input"] {
            if {[get_full_name $pin] ne $clock_pin} {
                lappend data $pin
            }
        }
        foreach path_end [sta::find_timing_paths -to $data -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set at_data [expr {min($at_data, [$path_end slack] * 1e12)}]
        }
        foreach path_end [sta::find_timing_paths -from $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set from_q [expr {min($from_q, [$path_end slack] * 1e12)}]
        }
    }
    return [list $at_data $from_q]
}

proc skew_mean {pins latency} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [dict get $latency $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# A delay buffer's share of the latency: its input's arrival against its output's.
proc skew_buffer_delay {inst} {
    set times {}
    foreach pin [list [$inst getName]/A [$inst getName]/Y] {
        set vertex [lindex [[sta::find_pin $pin] vertices] 0]
        set worst ""
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\(clock (?:prop|ideal)\)} [$path tag]] && ($worst eq "" || [$path arrival] > $worst)} {
                set worst [$path arrival]
            }
        }
        $paths finish
        if {$worst eq ""} {
            error "eco_slacks: no clock arrival at $pin"
        }
        lappend times $worst
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
}

if {[info exists ::env(ECO_SKEW_LIMIT_PS)] && $::env(ECO_SKEW_LIMIT_PS) ne ""} {
    set latency [skew_latencies]
    set mean [skew_mean [dict keys $latency] $latency]
    # The database's names of the registers' clock pins, against the timer's.
    set ::skew_names {}
    foreach pin [dict keys $latency] {
        dict set ::skew_names [[skew_iterm $pin] getName] $pin
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
    # Each leaf buffer's registers.
    set leaf_pins {}
    dict for {pin value} $latency {
        set driver [skew_leaf $pin]
        if {$driver ne "" && [regexp $::skew_leaf_name [$driver getName]]} {
            dict lappend leaf_pins [$driver getName] $pin
        }
    }
    if {$corner eq "slow"} {
        # Port registers, as sign-off finds them.
        set port_pins {}
        foreach path_end [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
            if {![$path_end is_path_delay] && ([$path_end is_check] || [$path_end is_latch_check])} {
                dict set port_pins [get_full_name [[$path_end target_clk_path] pin]] 1
            }
        }
        foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
            dict set port_pins [get_full_name $pin] 1
        }
        set bound [expr {$::env(ECO_SKEW_FRACTION) * $::env(ECO_SKEW_LIMIT_PS) * 1e-12}]
        set reach [expr {$::env(ECO_SKEW_REACH_UM) * $dbu}]
        set listed 0
        dict for {pin dummy} $port_pins {
            if {![dict exists $latency $pin]} {
                continue
            }
            set value [dict get $latency $pin]
            set deviation [expr {($value - $mean) * 1e12}]
            if {abs($value - $mean) <= $bound} {
                continue
            }
            incr listed
            set moves 0
            # The delay buffer nearest it, where the register is late.
            set delay_buffer [skew_delay_buffer $pin]
            if {$value > $mean && $delay_buffer ne ""} {
                set below [skew_below $delay_buffer $latency]
                set shift [expr {-[skew_buffer_delay $delay_buffer]}]
                # Every port register below it must stay within the bound.
                set earliest $value
                foreach other $below {
                    if {[dict exists $port_pins $other]} {
                        set earliest [expr {min($earliest, [dict get $latency $other])}]
                    }
                }
                if {$earliest + $shift - $mean >= -$bound} {
                    lassign [skew_slacks $below max] at_data from_q
                    puts $out [format "skewmove %s %.2f remove %s %.2f %.2f %.2f" $pin $deviation [$delay_buffer getName] \
                        [expr {$shift * 1e12}] $at_data $from_q]
                    incr moves
                } else {
                    puts "eco_slacks: [$delay_buffer getName] stays: a port register below it would lie [format %.1f [expr {($earliest + $shift - $mean) * 1e12}]] ps from the mean"
                }
            }
            # Leaves of its own tree nearby that lie nearer the mean, nearest the mean first.
            set driver [skew_leaf $pin]
            if {$driver ne "" && [regexp $::skew_leaf_name [$driver getName] - tree]} {
                lassign [[[skew_iterm $pin] getInst] getLocation] x y
                set candidates {}
                dict for {leaf pins} $leaf_pins {
                    if {$leaf eq [$driver getName] || ![regexp $::skew_leaf_name $leaf - other_tree] || $other_tree ne $tree} {
                        continue
                    }
                    lassign [[$block findInst $leaf] getLocation] lx ly
                    if {abs($lx - $x) + abs($ly - $y) > $reach} {
                        continue
                    }
                    set leaf_mean [skew_mean $pins $latency]
                    if {abs($leaf_mean - $mean) < abs($value - $mean)} {
                        lappend candidates [list $leaf [expr {$leaf_mean - $value}] [expr {abs($leaf_mean - $mean)}]]
                    }
                }
                if {[llength $candidates]} {
                    lassign [skew_slacks [list $pin] max] at_data from_q
                }
                foreach candidate [lrange [lsort -real -index 2 $candidates] 0 5] {
                    lassign $candidate leaf shift
                    puts $out [format "skewmove %s %.2f retap %s %.2f %.2f %.2f" $pin $deviation $leaf \
                        [expr {$shift * 1e12}] $at_data $from_q]
                    incr moves
                }
            }
            if {$moves == 0} {
                puts $out [format "skewnone %s %.2f" $pin $deviation]
            }
        }
        puts "eco_slacks: [dict size $port_pins] port registers, mean latency [format %.1f [expr {$mean * 1e12}]] ps, $listed over [format %.1f [expr {$bound * 1e12}]] ps"
    } elseif {[info exists ::env(ECO_SETUP_FILE)] && $::env(ECO_SETUP_FILE) ne ""} {
        set handle [open $::env(ECO_SETUP_FILE)]
        while {[gets $handle line] >= 0} {
            set words [split $line " "]
            if {[lindex $words 0] ne "skewmove"} {
                continue
            }
            lassign $words - pin - kind target
            if {![dict exists $latency $pin]} {
                error "eco_slacks: no fast latency at $pin"
            }
            if {$kind eq "remove"} {
                set inst [$block findInst $target]
                if {$inst eq "NULL"} {
                    error "eco_slacks: no instance $target"
                }
                set shift [expr {-[skew_buffer_delay $inst] * 1e12}]
                set moved [skew_below $inst $latency]
            } else {
                if {![dict exists $leaf_pins $target]} {
                    error "eco_slacks: no registers on leaf $target at the fast corner"
                }
                set shift [expr {([skew_mean [dict get $leaf_pins $target] $latency] - [dict get $latency $pin]) * 1e12}]
                set moved [list $pin]
            }
            lassign [skew_slacks $moved min] at_data from_q
            puts $out [format "skewhold %s %s %s %.2f %.2f %.2f" $pin $kind $target $shift $at_data $from_q]
            # The hold endpoints that the move would take under ECO_SKEW_HOLD_KEEP_PS: from the moved
            # registers when they move earlier, at their data pins when they move later.
            set reach_slack [expr {abs($shift) + $::env(ECO_SKEW_HOLD_KEEP_PS)}]
            set ends {}
            if {$shift < 0} {
                set clocks [lmap moved_pin $moved {sta::find_pin $moved_pin}]
                set found [sta::find_timing_paths -from $clocks -path_delay min -slack_max $reach_slack \
                    -group_path_count 10000 -endpoint_path_count 1]
            } else {
                set data {}
                foreach moved_pin $moved {
                    set clock [sta::find_pin $moved_pin]
                    foreach data_pin [get_pins -of_objects [$clock instance] -filter "direction==input"] {
                        if {[get_full_name $data_pin] ne $moved_pin} {
                            lappend data $data_pin
                        }
                    }
                }
                set found [sta::find_timing_paths -to $data -path_delay min -slack_max $reach_slack \
                    -group_path_count 10000 -endpoint_path_count 1]
            }
            # A path between two moved registers keeps its slack.
            set moved_cells {}
            foreach moved_pin $moved {
                dict set moved_cells [get_full_name [[sta::find_pin $moved_pin] instance]] 1
            }
            foreach path_end $found {
                if {$shift < 0} {
                    set other [[$path_end pin] instance]
                } else {
                    set other [[get_property $path_end startpoint] instance]
                }
                if {[dict exists $moved_cells [get_full_name $other]]} {
                    continue
                }
                lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
            }
            foreach end $ends {
                puts $out [format "skewend %s %s %s %s %.2f" $pin $kind $target {*}$end]
            }
        }
        close $handle
    }
}

puts $out end
close $out
file rename -force $::env(ECO_SLACK_OUT).tmp $::env(ECO_SLACK_OUT)

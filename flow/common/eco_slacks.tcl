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
#                                  over ECO_SLEW_FRACTION of ECO_CAP_LIMIT_FF (the views' limit;
#                                  unset, none), and as 'slew' lines the nets whose slew at a
#                                  partition's input is over ECO_SLEW_FRACTION of ECO_PIN_SLEW_LIMIT_PS
#   port PORT DIST_UM X Y DRIVER [INPUT]
#                                  slow: an output port within the window, the distance from its
#                                  driving cell to the port, the point ECO_PORT_INSET_UM inside the
#                                  core beside the port, and the cell that drives DRIVER's input
#                                  where DRIVER is its only load (an output inverter)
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
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_eco_in.spef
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
    set cap_limit [expr {$::env(ECO_SLEW_FRACTION) * $::env(ECO_CAP_LIMIT_FF) * 1e-15}]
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
puts $out end
close $out
file rename -force $::env(ECO_SLACK_OUT).tmp $::env(ECO_SLACK_OUT)

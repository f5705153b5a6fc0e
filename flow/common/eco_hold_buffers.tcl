# EXCESS HOLD BUFFERS
# Hold buffers go in before routing, against the clock arrivals of that moment. Once routed, some
# sit on paths that now miss setup while their hold slack is far above the margin. Those buffers
# are taken out, as many per path as the path's fast-corner hold slack pays for; the hold repair
# that follows puts back whatever a removal costs elsewhere.
set hold_keep [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set hold_step [expr {$::env(ECO_HOLD_BUFFER_PS) * 1e-12}]
# The paths are read whole before any hold slack is asked for, which drops them.
set misses {}
foreach path_end [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set buffers {}
    set pins [[$path_end path] pins]
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst ne "NULL" && [sta::pin_direction $pin] eq "output" && [string match hold* [get_full_name $inst]]} {
            lappend buffers [get_full_name $inst]
        }
    }
    # The pins run from the path's end back to its clock source.
    lappend misses [list [$path_end pin] $buffers]
}

set excess {}
set checked 0
foreach miss $misses {
    lassign $miss end_pin buffers
    set hold_slack [sta::time_ui_sta [get_property $end_pin slack_min]]
    incr checked
    set spare [expr {int(floor(($hold_slack - $hold_keep) / $hold_step))}]
    foreach name $buffers {
        if {$spare <= 0} {
            break
        }
        if {[lsearch -exact $excess $name] < 0} {
            lappend excess $name
            incr spare -1
        }
    }
}
puts "eco: $checked setup misses, [llength $excess] hold buffers to remove"

# remove_buffers with no instance would strip every buffer in the design. It runs ahead of the
# incremental global router, which crashes on the merged nets.
set eco_merged_nets {}
foreach name $excess {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend eco_merged_nets [[$iterm getNet] getName]
        }
    }
}
if {[llength $excess] > 0} {
    remove_buffers {*}[get_cells $excess]
}

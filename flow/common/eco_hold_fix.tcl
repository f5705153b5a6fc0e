# HOLD LEFT BY THE RESIZER
# repair_timing -hold leaves some endpoints (RSZ-0064), mostly registers behind input ports whose
# leaf arrives late. Each gets buffers ahead of its data pin, as many as its fast-corner miss needs
# and its slow-corner setup slack pays for, at most four.
set hold_keep [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set hold_step [expr {$::env(ECO_HOLD_BUFFER_PS) * 1e-12}]
set setup_step [expr {2.5 * $hold_step}]
set misses {}
foreach path_end [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend misses [lindex [[$path_end path] pins] end]
}

# Slacks are read for every endpoint before the first insertion, which would time the design again
# at each query.
set fixes {}
foreach pin $misses {
    set hold_slack [sta::time_ui_sta [get_property $pin slack_min]]
    set setup_slack [sta::time_ui_sta [get_property $pin slack_max]]
    set count [expr {int(ceil(($hold_keep - $hold_slack) / $hold_step))}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        lappend fixes [list $iterm [expr {max(0, min($count, 4, int(floor($setup_slack / $setup_step))))}]]
    }
}

# The buffers go in by odb, next to the register; the legalizer places them. With the incremental
# global router running, each change would route the design again for its parasitics, so the
# estimate falls back to placement. Nothing is timed again until the routed design is extracted.
estimate_parasitics -placement
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
set added 0
foreach fix $fixes {
    lassign $fix iterm count
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [$iterm getNet]
        set output [odb::dbNet_create $block eco_hold_net_$added]
        set buffer [odb::dbInst_create $block $master eco_hold_$added]
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
}
puts "eco: [llength $misses] hold misses left by the resizer, $added buffers ahead of their data pins"

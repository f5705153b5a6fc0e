# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STANDARD CELL GRID
# The M5 straps are the partition's supply pins, which the top reaches from above. Their pitch
# and offset are shared with pins.tcl, which keeps signal pins off them. The core has no M4
# straps: an M4 strap runs parallel to the M2 followpins and blocks the M2 to M5 via stacks of
# the five rails beside it (PDN-0178), so M4 carries only the macros' own supply bars.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {1.2}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}

# COLUMN EDGE STRAPS
# Rows that end at a macro column hang from the nearest core strap through their 18 nm followpins
# alone, so every cell between the column and that strap draws through a cantilever. A strap pair
# just inside each such row edge feeds them from both sides. The edges are read from the rows,
# and the pair moves along the edge until it clears every M5 signal pin and the core straps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core xMin]]
set core_high [ord::dbu_to_microns [$core xMax]]
set strap_pitch 5.4
set strap_offset 1.2
set strap_span [expr {2 * 0.12 + 0.072}]
set strap_reach 1.5
set strap_clearance 0.5

set pin_spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend pin_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
            }
        }
    }
}

set row_edges {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [ord::dbu_to_microns [$box xMin]]
    set high [ord::dbu_to_microns [$box xMax]]
    if {$low > $core_low + 1.0} {
        lappend row_edges [list [format %.3f $low] 1]
    }
    if {$high < $core_high - 1.0} {
        lappend row_edges [list [format %.3f $high] -1]
    }
}
set row_edges [lsort -unique $row_edges]

proc strap_is_clear {low high spans clearance} {
    foreach span $spans {
        lassign $span span_low span_high
        if {$low < $span_high + $clearance && $high > $span_low - $clearance} {
            return 0
        }
    }
    return 1
}

set core_spans {}
for {set x [expr {$core_low + $strap_offset}]} {$x < $core_high} {set x [expr {$x + $strap_pitch}]} {
    lappend core_spans [list $x [expr {$x + $strap_span}]]
}
set edge_straps 0
foreach edge $row_edges {
    lassign $edge edge_x direction
    set reach_low [expr {$direction > 0 ? $edge_x : $edge_x - $strap_reach}]
    set reach_high [expr {$direction > 0 ? $edge_x + $strap_reach : $edge_x}]
    if {![strap_is_clear $reach_low $reach_high $core_spans 0]} {
        continue
    }
    set placed 0
    for {set step 0} {$step < 60} {incr step} {
        set inset [expr {0.1 + 0.024 * $step}]
        if {$direction > 0} {
            set low [expr {$edge_x + $inset}]
        } else {
            set low [expr {$edge_x - $inset - $strap_span}]
        }
        set high [expr {$low + $strap_span}]
        if {[strap_is_clear $low $high $pin_spans 0.048]
            && [strap_is_clear $low $high $core_spans $strap_clearance]} {
            add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} \
                -pitch $strap_pitch -offset [format %.3f [expr {$low - $core_low}]] -number_of_straps 1
            incr edge_straps
            set placed 1
            break
        }
    }
    if {!$placed} {
        utl::error FLW 9510 "pdn: no room for a strap pair at the row edge x = $edge_x"
    }
}
puts "pdn: $edge_straps strap pairs at macro column edges"

# SRAM GRID
# The macros' supply pins are M4 bars across their full width. The core's M5 straps run on
# over the macros, and this grid drops vias from them onto every bar.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}
if {[llength $sram_masters] > 0} {
    define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells $sram_masters \
        -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid {sram} -layers {M4 M5}
}

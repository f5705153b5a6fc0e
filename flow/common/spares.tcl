# SPARE GROUPS
# Spare cells need locations, so they are created once global placement has spread the cells.
# Hooks are sourced inside a procedure, so the procedures below find the database themselves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
    set full ${name}_ASAP7_75t_$::env(PRIMARY_VT_TAG)
    set master [[ord::get_db] findMaster $full]
    if {$master eq "NULL"} {
        utl::error FLW 9401 "spares: no master $full"
    }
    return $master
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 9402 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc placed_standard_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# SPARE GROUP CONTENTS
# Two scan flops with D tied low, the mux as AO22 with its inverter, inverters and ties.
set group_cells {SDFHx1 SDFHx1 NAND2x1 NOR2x1 OR2x2 AOI21x1 AO22x1 INVx1 INVx1 INVx1 TIEHIx1}
set group_area 0.0
foreach cell [concat TIELOx1 $group_cells] {
    set master [spare_master $cell]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set ::spare_groups 0

# One group is a row of cells starting at (x, y) um, inputs on its own tie-low cell.
proc create_group {x y cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [port_net clk]
    set scan_enable_net [port_net scan_en]
    set index $::spare_groups
    incr ::spare_groups
    set tie [odb::dbInst_create $block [spare_master TIELOx1] spare_${index}_tie_low]
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $low
    set placed [list $tie]
    set count 0
    foreach cell $cells {
        set inst [odb::dbInst_create $block [spare_master $cell] spare_${index}_[string tolower $cell]_$count]
        incr count
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK { $iterm connect $clock_net }
                SE  { $iterm connect $scan_enable_net }
                SI  { }
                default { $iterm connect $low }
            }
        }
        lappend placed $inst
    }

    # global_connect passes over dont_touch cells, so the supplies are joined first. The flops
    # stay free: a dont_touch flop stops the clock tree builder.
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER  { $iterm connect [$block findNet VDD] }
                GROUND { $iterm connect [$block findNet VSS] }
            }
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    set cursor [expr {round($x * $dbu)}]
    set row_y [expr {round($y * $dbu)}]
    foreach inst $placed {
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
}

# ROW SITES
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]]
}

# With SPARE_CLEAR_OF_HALOS, the parts of rows inside a macro's placement halo or a placement
# blockage are left out, such as a row that runs under a macro column only to carry followpins.
if {[info exists ::env(SPARE_CLEAR_OF_HALOS)] && $::env(SPARE_CLEAR_OF_HALOS)} {
    set keep_outs {}
    foreach inst [$block getInsts] {
        set halo [$inst getHalo]
        if {![[$inst getMaster] isBlock] || $halo eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend keep_outs [list [expr {([$box xMin] - [$halo xMin]) / double($dbu)}] \
            [expr {([$box yMin] - [$halo yMin]) / double($dbu)}] \
            [expr {([$box xMax] + [$halo xMax]) / double($dbu)}] \
            [expr {([$box yMax] + [$halo yMax]) / double($dbu)}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set clear {}
    foreach row $rows {
        set segments [list [lrange $row 0 1]]
        set row_y [lindex $row 2]
        foreach keep_out $keep_outs {
            lassign $keep_out kx0 ky0 kx1 ky1
            if {$row_y + $row_height <= $ky0 || $row_y >= $ky1} {
                continue
            }
            set cut {}
            foreach segment $segments {
                lassign $segment sx0 sx1
                if {$kx0 > $sx0} {
                    lappend cut [list $sx0 [expr {min($sx1, $kx0)}]]
                }
                if {$kx1 < $sx1} {
                    lappend cut [list [expr {max($sx0, $kx1)}] $sx1]
                }
            }
            set segments $cut
        }
        foreach segment $segments {
            if {[lindex $segment 1] > [lindex $segment 0]} {
                lappend clear [list {*}$segment $row_y]
            }
        }
    }

    # The grid places a group by a nominal width, so each clear stretch is shortened by the rest
    # of a group's length, which keeps the whole run of cells out of the keep-outs.
    set group_length 0.0
    foreach cell [concat TIELOx1 $group_cells] {
        set group_length [expr {$group_length + [[spare_master $cell] getWidth] / double($dbu)}]
    }
    set rows {}
    foreach row $clear {
        lassign $row row_x0 row_x1 row_y
        lappend rows [list $row_x0 [expr {$row_x1 - max(0.0, $group_length - 3.5)}] $row_y]
    }
}
set samples {}
set row_index 0
foreach row $rows {
    lassign $row row_x0 row_x1 row_y
    if {$row_index % 4 == 0} {
        for {set x $row_x0} {$x <= $row_x1} {set x [expr {$x + 1.0}]} {
            lappend samples [list $x $row_y]
        }
        lappend samples [list $row_x1 $row_y]
    }
    incr row_index
}

# Nearest point on a row, so that a group never starts inside a macro.
proc on_row {rows x y width} {
    set best {}
    set best_distance 1e12
    foreach row $rows {
        lassign $row row_x0 row_x1 row_y
        if {$row_x1 - $row_x0 < $width} {
            continue
        }
        set px [expr {min(max($x - $width / 2.0, $row_x0), $row_x1 - $width)}]
        set distance [expr {hypot($px + $width / 2.0 - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $row_y]
        }
    }
    return $best
}

# SPARE GRID
# Every row site must have a complete group within SPARE_REACH_UM in Manhattan distance, counted
# to the farthest kind of cell in the group, and the groups together at least SPARE_TARGET_PCT of
# the cell area. A group reaches at most half its length less along a row than its centre does.
# The pitch starts at the straight-line grid's and shrinks until the square grid meets the reach
# and the area target is met. A grid point that falls on a macro or partition is dropped, and the
# fill below puts groups in the rows beside it.
set reach [expr {$::env(SPARE_REACH_UM) - 2.0}]
set target_area [expr {$::env(SPARE_TARGET_PCT) / 100.0 * [placed_standard_area]}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set group_width 3.5
set half_length 0.0
foreach cell [concat TIELOx1 $group_cells] {
    set half_length [expr {$half_length + [[spare_master $cell] getWidth] / 2.0 / $dbu}]
}
set pitch [expr {$reach * sqrt(2.0)}]
while {1} {
    set columns [expr {max(1, int(ceil(($core_x1 - $core_x0) / $pitch)))}]
    set lines [expr {max(1, int(ceil(($core_y1 - $core_y0) / $pitch)))}]
    set step_x [expr {($core_x1 - $core_x0) / $columns}]
    set step_y [expr {($core_y1 - $core_y0) / $lines}]
    if {($step_x + $step_y) / 2.0 + $half_length > $reach} {
        set pitch [expr {$pitch * 0.9}]
        continue
    }
    set centres {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            set grid_x [expr {$core_x0 + ($i + 0.5) * $step_x}]
            set grid_y [expr {$core_y0 + ($j + 0.5) * $step_y}]
            set point [on_row $rows $grid_x $grid_y $group_width]
            if {![llength $point]} {
                continue
            }
            lassign $point px py
            if {abs($px + $group_width / 2.0 - $grid_x) + abs($py - $grid_y) > $pitch / 2.0} {
                continue
            }
            if {[lsearch -exact $centres $point] < 0} {
                lappend centres $point
            }
        }
    }

    # Fill the places that the grid leaves out, such as rows beside macros.
    foreach sample $samples {
        lassign $sample sx sy
        set covered 0
        foreach centre $centres {
            lassign $centre cx cy
            if {abs($cx + $half_length - $sx) + $half_length + abs($cy - $sy) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend centres [on_row $rows $sx $sy $group_width]
        }
    }
    if {[llength $centres] * $group_area >= $target_area} {
        break
    }
    set pitch [expr {$pitch * 0.9}]
}

foreach centre $centres {
    create_group {*}$centre $group_cells
}
utl::info FLW 9403 [format "spares: %d groups at a pitch of %.1f um, %.2f%% of the cell area" \
    [llength $centres] $pitch [expr {100.0 * [llength $centres] * $group_area / [placed_standard_area]}]]

# GROUP BESIDE THE INDEX REGISTER
# The front end's index register drives lu_index through at most a port buffer. Its group
# carries eight OR2 for a forced index.
if {[info exists ::env(SPARE_INDEX_GROUP)] && $::env(SPARE_INDEX_GROUP)} {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach bterm [$block getBTerms] {
        if {![string match {lu_index\[*\]} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set driver {}
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
            utl::error FLW 9404 "spares: no index register behind [$bterm getName]"
        }
        lassign [$driver getLocation] lx ly
        set sum_x [expr {$sum_x + $lx / double($dbu)}]
        set sum_y [expr {$sum_y + $ly / double($dbu)}]
        incr found
    }
    if {$found != 6} {
        utl::error FLW 9405 "spares: $found index register bits found, 6 expected"
    }
    set point [on_row $rows [expr {$sum_x / $found}] [expr {$sum_y / $found + 1.0}] 6.0]
    create_group {*}$point [concat $group_cells {OR2x2 OR2x2 OR2x2 OR2x2 OR2x2 OR2x2 OR2x2 OR2x2}]
    utl::info FLW 9406 "spares: index group at [format {%.1f %.1f} {*}$point]"
}
global_connect


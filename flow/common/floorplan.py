#!/usr/bin/env python3
import argparse
import math
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

# GRID
SITE_WIDTH = 0.054
M5_PITCH = 0.048
M5_OFFSET = 0.012
# Macro origins on multiples of 2.16 um sit on a row boundary and put their M4 pins on track.
MACRO_Y_GRID = 2.16
MARGIN_X = 0.864
MARGIN_Y = 1.08

# Supply straps on M5, as in pdn.tcl: VDD at the offset, VSS one width and spacing further.
STRAP_PITCH = 5.4
STRAP_OFFSET = 1.2
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072

LEVELS = {
    "acl_slice": {"utilization": 0.52},
    # The top's ring-stop region and configuration band sit above the front end, and its global
    # route overflowed on M6 when the front end grew 2.2 um taller (P07). The front end keeps its
    # first core height, and its width follows the netlist.
    "acl_frontend": {"utilization": 0.58, "core_height": 86.4},
    # D2 recovers area with the slice alone: both columns hold five 256x64 banks and the 128x64
    # stands at the spine's south end.
    "acl_slice_d2": {"utilization": 0.65, "module": "acl_slice"},
}

# Slice: macro columns, outer edge flush with the core, pins towards the spine.
MACRO_HALO_X = 1.5
BANK_GAP = 9 * M5_PITCH
SOUTH_BAND = 6 * MACRO_Y_GRID

# D2 spine: the 128x64 keeps this much between its back and the east column, two halos and no
# rows, and leaves the rest of the spine's width on its pin side, where the pins of B4 meet its own.
SPINE_BACK_GAP = 3.0
M4_PITCH = 0.048
ROW_HEIGHT = 0.27
# Width kept free of signal pins inside a row edge, where pdn.tcl looks for its strap pair.
EDGE_STRAP_BAND = 1.9


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_synthesis(report):
    text = report.read_text()
    match = re.search(r"Chip area for module '\\?(\S+)': ([0-9.]+)", text)
    if not match:
        sys.exit(f"{report}: no chip area")
    total = float(match.group(2))
    counts = {}
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([0-9.]+(?:E[+-]?[0-9]+)?)\s+(\S+)\s*$", text, re.M):
        if "_ASAP7_" in cell or cell.startswith("fakeram"):
            counts[cell] = (int(count), float(area))
    macros = {cell: value for cell, value in counts.items() if cell.startswith("fakeram")}
    cells = sum(count for cell, (count, _) in counts.items() if cell not in macros)
    standard_area = total - sum(area for _, area in macros.values())
    return cells, standard_area, {cell: count for cell, (count, _) in macros.items()}


def macro_size(master):
    text = (PLATFORM / "lef" / f"{master}.lef").read_text()
    match = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text)
    return float(match.group(1)), float(match.group(2))


def outline(level, standard_area, macros):
    utilization = LEVELS[level]["utilization"]
    macro_area = sum(count * math.prod(macro_size(master)) for master, count in macros.items())
    core_area = (standard_area + macro_area) / utilization
    if level == "acl_slice":
        big_width, big_height = macro_size("fakeram_256x64")
        small_width, small_height = macro_size("fakeram7_128x64")
        west_stack = 5 * big_height
        east_stack = 5 * big_height + small_height
        core_height = snap_up(max(west_stack, east_stack) + SOUTH_BAND, MACRO_Y_GRID)
        core_width = snap_up(core_area / core_height, SITE_WIDTH)
        spine = core_width - 2 * (big_width + MACRO_HALO_X)
        if spine < 20:
            sys.exit(f"{level}: spine of {spine:.1f} um between the macro columns is too narrow")
    elif level == "acl_slice_d2":
        big_width, big_height = macro_size("fakeram_256x64")
        small_width, _ = macro_size("fakeram7_128x64")
        # One row runs under both columns and B10 along the core's south edge, clear of the row
        # halo. Its followpins tie the spine's grid to the straps over the columns, which would
        # otherwise form islands of their own. The core ends in the row that holds the columns' top.
        bottom_y = snap_up(MARGIN_Y + ROW_HEIGHT + MACRO_HALO_X, M4_PITCH)
        core_height = snap_up(bottom_y + 5 * big_height + 4 * BANK_GAP - MARGIN_Y, ROW_HEIGHT)
        core_width = snap_up(core_area / core_height, SITE_WIDTH)
        pin_side = core_width - 2 * big_width - small_width - SPINE_BACK_GAP
        if pin_side < 2 * MACRO_HALO_X + 4.0:
            sys.exit(f"{level}: {pin_side:.1f} um beside the 128x64 leaves no rows on its pin side")
        core_lx = MARGIN_X
        east_x = round(snap_down(core_width - big_width, SITE_WIDTH) + core_lx, 3)
        small_x = round(snap_up(east_x - SPINE_BACK_GAP - small_width - core_lx, SITE_WIDTH) + core_lx, 3)
        spine = (round(core_lx + big_width + MACRO_HALO_X, 3), round(east_x - MACRO_HALO_X, 3))
        d2 = {
            "east_x": east_x,
            "small_x": small_x,
            "bottom_y": round(bottom_y, 3),
            "spine": spine,
            "rows_west": round(snap_up(spine[0] - core_lx, SITE_WIDTH) + core_lx, 3),
            "rows_gap_east": round(snap_down(small_x - MACRO_HALO_X - core_lx, SITE_WIDTH) + core_lx, 3),
        }
    else:
        core_height = LEVELS[level]["core_height"]
        core_width = snap_up(core_area / core_height, SITE_WIDTH)
    die_width = round(core_width + 2 * MARGIN_X, 3)
    die_height = round(core_height + 2 * MARGIN_Y, 3)
    extra = d2 if level == "acl_slice_d2" else {}
    return {
        **extra,
        "utilization": utilization,
        "macro_area": macro_area,
        "core_area_target": core_area,
        "core_width": round(core_width, 3),
        "core_height": round(core_height, 3),
        "die_width": die_width,
        "die_height": die_height,
    }


def write_outline(path, level, cells, standard_area, plan):
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + plan["core_width"], MARGIN_Y + plan["core_height"])
    lines = [
        f"# Generated by flow/common/floorplan.py from the synthesis of {level}.",
        f"# Synthesis: {cells} standard cells, {standard_area:.1f} um2; macros {plan['macro_area']:.1f} um2.",
        f"# Core: ({standard_area:.1f} + {plan['macro_area']:.1f}) / {plan['utilization']:.2f}"
        f" = {plan['core_area_target']:.0f} um2 targeted,"
        f" {plan['core_width']:.3f} x {plan['core_height']:.3f} um placed.",
        f"export DIE_AREA  = 0 0 {plan['die_width']:.3f} {plan['die_height']:.3f}",
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
        "",
    ]
    path.write_text("\n".join(lines))


PIN_PROCS = """\
# M5 tracks, and the supply straps of pdn.tcl, which signal pins keep clear of. Hooks are
# sourced inside a procedure, hence the global names.
set ::pin_tracks {pitch %(track_pitch).3f offset %(track_offset).3f}
set ::pin_straps {pitch %(strap_pitch).3f offset %(strap_offset).3f span %(strap_span).3f}

# Ports in the order given: a scalar, a whole bus, or bus bits as NAME:LOW-HIGH, each bus in
# bit order, spread evenly over the free M5 tracks between start and end (um).
proc place_edge_pins {edge groups start end} {
    set track_pitch [dict get $::pin_tracks pitch]
    set track_offset [dict get $::pin_tracks offset]
    set strap_pitch [dict get $::pin_straps pitch]
    set strap_offset [dict get $::pin_straps offset]
    set strap_span [dict get $::pin_straps span]
    set block [ord::get_db_block]
    set names {}
    foreach group $groups {
        set base $group
        set low 0
        set high 1000000
        regexp {^([^:]+):([0-9]+)-([0-9]+)$} $group -> base low high
        set members {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend members [list -1 $name]
            } elseif {[regexp {^(.+)\\[([0-9]+)\\]$} $name -> bus bit] && $bus eq $base
                      && $bit >= $low && $bit <= $high} {
                lappend members [list $bit $name]
            }
        }
        if {[llength $members] == 0} {
            utl::error FLW 9201 "pins: no port matches $group"
        }
        foreach member [lsort -integer -index 0 $members] {
            lappend names [lindex $member 1]
        }
    }

    set core [$block getCoreArea]
    set core_x [ord::dbu_to_microns [$core xMin]]
    set tracks {}
    set first [expr {int(ceil(($start - $track_offset) / $track_pitch))}]
    set last [expr {int(floor(($end - $track_offset) / $track_pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$track_offset + $index * $track_pitch}]
        set phase [expr {fmod($x - $core_x - $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
        if {$phase > $strap_pitch - $track_pitch || $phase < $strap_span + $track_pitch} {
            continue
        }
        lappend tracks $x
    }

    set count [llength $names]
    if {$count > [llength $tracks]} {
        utl::error FLW 9202 "pins: $count ports on the $edge edge but [llength $tracks] tracks"
    }
    set die [$block getDieArea]
    if {$edge eq "south"} {
        set y [ord::dbu_to_microns [$die yMin]]
    } else {
        set y [ord::dbu_to_microns [$die yMax]]
    }
    set step [expr {double([llength $tracks]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name [lindex $names $index] -layer M5 -location [list $x $y] \\
            -pin_size {0.024 0.48} -force_to_die_boundary
    }
}
""" % {
    "track_pitch": M5_PITCH,
    "track_offset": M5_OFFSET,
    "strap_pitch": STRAP_PITCH,
    "strap_offset": STRAP_OFFSET,
    "strap_span": 2 * STRAP_WIDTH + STRAP_SPACING,
}


def span(plan, start_fraction, end_fraction):
    width = plan["die_width"]
    return f"{width * start_fraction:.3f} {width * end_fraction:.3f}"


def write_pins_d2(path, level, plan):
    # Every pin stands over the spine: the columns reach both core edges, so a pin beside them
    # would have no rows to reach. pdn.tcl puts a strap pair just inside each row edge that no core
    # strap feeds, clear of the M5 pins, so the pins leave those bands free: the west edge of the
    # spine rows and the east edge of the rows beside B10.
    west_edge = plan["rows_west"]
    gap_edge = plan["rows_gap_east"]
    spine_low, spine_high = plan["spine"]
    west_low = west_edge + EDGE_STRAP_BAND
    gap_low = gap_edge - EDGE_STRAP_BAND
    east_low = gap_edge + 0.1
    south_high = spine_high - 0.1
    lines = [f"# Generated by flow/common/floorplan.py for {level}.", "", PIN_PROCS]
    lines += [
        "# SOUTH EDGE",
        "# West column's chunks, valid, clock and reset over the rows beside B10, then the east column's",
        "# chunks, the port index and the winner over B10, whose M5 they cross",
        f"place_edge_pins south {{lu_chunk:0-39 lu_valid lu_slot lu_epoch clk rst_sync}} {west_low:.3f} {gap_low:.3f}",
        "place_edge_pins south {lu_chunk:40-63 lu_proto lu_index win_hit win_priority win_rule} "
        f"{east_low:.3f} {south_high:.3f}",
        "",
        "# NORTH EDGE",
        "# Chains 0 and 1 west of the strap band, the configuration bus, chains 2 and 3 at the east end",
    ]
    west_chains = (west_low, gap_low)
    east_chains = (spine_high - 3.2, spine_high - 0.1)
    for chain, (low, high) in enumerate([west_chains, west_chains, east_chains, east_chains]):
        quarter = (high - low) / 4
        first = low + quarter * 2 * (chain % 2)
        lines.append(f"place_edge_pins north {{scan_in:{chain}-{chain}}} {first:.3f} {first + quarter:.3f}")
        lines.append(f"place_edge_pins north {{scan_out:{chain}-{chain}}} {first + quarter:.3f} {first + 2 * quarter:.3f}")
    lines.append("place_edge_pins north {scan_en cfg_sel cfg_write cfg_addr cfg_wdata cfg_rdata cfg_port_ready} "
                 f"{east_low:.3f} {east_chains[0] - 0.1:.3f}")
    lines.append("")
    path.write_text("\n".join(lines))


def write_pins(path, level, plan):
    if level == "acl_slice_d2":
        write_pins_d2(path, level, plan)
        return
    lines = [f"# Generated by flow/common/floorplan.py for {level}.", "", PIN_PROCS]
    if level == "acl_slice":
        # Chunks 0 to 4 feed the west column, the rest and the port index the east column.
        lines += [
            "# SOUTH EDGE",
            "# Lookup bus, clock and reset, winner",
            f"place_edge_pins south {{lu_chunk:0-39}} {span(plan, 0.08, 0.40)}",
            f"place_edge_pins south {{lu_valid lu_slot lu_epoch clk rst_sync}} {span(plan, 0.45, 0.55)}",
            "place_edge_pins south {lu_chunk:40-63 lu_proto lu_index win_hit win_priority win_rule} "
            + span(plan, 0.58, 0.95),
        ]
    else:
        lines += [
            "# SOUTH EDGE",
            "# Key from the top's key register, lookup bus to the slices",
            "place_edge_pins south {key_valid key_slot key_epoch key_frag key_port key_proto key_addr} "
            + span(plan, 0.03, 0.465),
            f"place_edge_pins south {{clk rst_sync}} {span(plan, 0.47, 0.525)}",
            "place_edge_pins south {lu_valid lu_slot lu_epoch lu_index lu_proto lu_chunk} "
            + span(plan, 0.53, 0.97),
        ]
    # Chains 0 and 1 run in the west half and 2 and 3 in the east, so their ports flank the
    # configuration bus.
    lines += ["", "# NORTH EDGE", "# Scan chains at both ends, configuration bus in the middle"]
    scan_spans = [(0.02, 0.06, 0.10, 0.14), (0.16, 0.20, 0.24, 0.28), (0.72, 0.76, 0.80, 0.84), (0.86, 0.90, 0.94, 0.98)]
    for chain, (in_low, in_high, out_low, out_high) in enumerate(scan_spans):
        lines.append(f"place_edge_pins north {{scan_in:{chain}-{chain}}} {span(plan, in_low, in_high)}")
        lines.append(f"place_edge_pins north {{scan_out:{chain}-{chain}}} {span(plan, out_low, out_high)}")
    config = "cfg_sel cfg_write cfg_addr cfg_wdata cfg_rdata"
    if level == "acl_slice":
        config += " cfg_port_ready"
    lines.append(f"place_edge_pins north {{scan_en {config}}} {span(plan, 0.30, 0.70)}")
    lines.append("")
    path.write_text("\n".join(lines))


def write_macros(path, plan):
    big_width, big_height = macro_size("fakeram_256x64")
    small_width, small_height = macro_size("fakeram7_128x64")
    core_lx = MARGIN_X
    core_ux = MARGIN_X + plan["core_width"]
    core_uy = MARGIN_Y + plan["core_height"]
    west_x = core_lx
    east_x = round(snap_down(core_ux - big_width - core_lx, SITE_WIDTH) + core_lx, 3)
    top_y = snap_down(core_uy - big_height, MACRO_Y_GRID)
    text = f"""\
# Generated by flow/common/floorplan.py for acl_slice.

# MACRO COLUMNS
# B0 to B4 stack down the west column, mirrored so that their pins face east. B5 to B9 and
# then B10 stack down the east column with their pins facing west. Both columns hang from the
# core's north edge, which leaves the south band free for the lookup input registers.
set west_x {west_x:.3f}
set east_x {east_x:.3f}
set top_y {top_y:.3f}
set big_height {big_height:.3f}
set small_height {small_height:.3f}

# A bank's rdata[0] pin lies 0.024 um above its bottom edge, which breaks the M4 spacing to an
# abutting bank's obstruction. Stacked banks keep a gap of nine M4 tracks, which keeps the pins on
# track.
set gap {BANK_GAP:.3f}

set banks {{}}
foreach inst [[ord::get_db_block] getInsts] {{
    set master [[$inst getMaster] getName]
    if {{$master eq "fakeram_256x64" || $master eq "fakeram7_128x64"}} {{
        if {{![regexp {{u_bank([0-9]+)}} [$inst getName] -> number]}} {{
            utl::error FLW 9301 "macros: [$inst getName] is not a bank"
        }}
        lappend banks [list $number [$inst getName] $master]
    }}
}}
if {{[llength $banks] != 11}} {{
    utl::error FLW 9302 "macros: [llength $banks] banks found, 11 expected"
}}

# Every bank keeps {MACRO_HALO_X} um of its own clear of standard cells, which leaves the pin side
# its hold buffers within reach.
set halo [expr {{round({MACRO_HALO_X} * [[ord::get_db_block] getDbUnitsPerMicron])}}]

set east_y $top_y
foreach bank [lsort -integer -index 0 $banks] {{
    lassign $bank number name master
    if {{$number <= 4}} {{
        set y [expr {{$top_y - $number * ($big_height + $gap)}}]
        place_macro -macro_name $name -location [list $west_x $y] -orientation MY
    }} elseif {{$master eq "fakeram_256x64"}} {{
        place_macro -macro_name $name -location [list $east_x $east_y] -orientation R0
        set east_y [expr {{$east_y - $big_height - $gap}}]
    }} else {{
        set y [expr {{$east_y + $big_height - $small_height}}]
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    }}
    odb::dbBox_create [[ord::get_db_block] findInst $name] $halo $halo $halo $halo
}}
"""
    path.write_text(text)


def write_macros_d2(path, plan):
    big_width, big_height = macro_size("fakeram_256x64")
    bottom_y = plan["bottom_y"]
    top_y = bottom_y + 4 * (big_height + BANK_GAP)
    text = f"""\
# Generated by flow/common/floorplan.py for acl_slice_d2.

# MACRO COLUMNS
# B0 to B4 stack down the west column, mirrored so that their pins face east, and B5 to B9 down
# the east column with their pins facing west. Both stand one row and a row halo above the core's
# south edge, and the core's north edge cuts through the row that holds their top. Soft placement
# blockages over that row under B4 and B9 leave it to taps and fill.
set west_x {MARGIN_X:.3f}
set east_x {plan["east_x"]:.3f}
set top_y {top_y:.3f}
set big_height {big_height:.3f}
set gap {BANK_GAP:.3f}

# PORT BANK
# B10 stands at the spine's south end with its pins facing west, {SPINE_BACK_GAP} um off the east
# column, so its pins and those of B4 share the wider gap on its west side.
set small_x {plan["small_x"]:.3f}
set small_y {bottom_y:.3f}

set banks {{}}
foreach inst [[ord::get_db_block] getInsts] {{
    set master [[$inst getMaster] getName]
    if {{$master eq "fakeram_256x64" || $master eq "fakeram7_128x64"}} {{
        if {{![regexp {{u_bank([0-9]+)}} [$inst getName] -> number]}} {{
            utl::error FLW 9301 "macros: [$inst getName] is not a bank"
        }}
        lappend banks [list $number [$inst getName] $master]
    }}
}}
if {{[llength $banks] != 11}} {{
    utl::error FLW 9302 "macros: [llength $banks] banks found, 11 expected"
}}

set halo [expr {{round({MACRO_HALO_X} * [[ord::get_db_block] getDbUnitsPerMicron])}}]

foreach bank [lsort -integer -index 0 $banks] {{
    lassign $bank number name master
    if {{$master eq "fakeram7_128x64"}} {{
        place_macro -macro_name $name -location [list $small_x $small_y] -orientation R0
    }} elseif {{$number <= 4}} {{
        set y [expr {{$top_y - $number * ($big_height + $gap)}}]
        place_macro -macro_name $name -location [list $west_x $y] -orientation MY
    }} else {{
        set y [expr {{$top_y - ($number - 5) * ($big_height + $gap)}}]
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    }}
    odb::dbBox_create [[ord::get_db_block] findInst $name] $halo $halo $halo $halo

    # A halo box is stored with its corners ordered, so it cannot reach further down than up. The
    # row under a column gets a placement blockage instead, from the core edge to the bank. It is
    # soft, since the row's end caps and taps stand inside it and a hard one fails them in the
    # legalizer's check.
    if {{$number == 4 || $number == 9}} {{
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set low_x [expr {{[$box xMin] - $halo}}]
        set high_x [expr {{[$box xMax] + $halo}}]
        set core_y [[[ord::get_db_block] getCoreArea] yMin]
        set blockage [odb::dbBlockage_create [ord::get_db_block] $low_x $core_y $high_x [$box yMin]]
        $blockage setSoft
    }}
}}
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    out = args.out or pathlib.Path("flow") / args.level
    report = args.work / "reports/asap7" / args.level / "base/synth_stat.txt"
    cells, standard_area, macros = read_synthesis(report)
    plan = outline(args.level, standard_area, macros)
    out.mkdir(parents=True, exist_ok=True)
    write_outline(out / "outline.mk", args.level, cells, standard_area, plan)
    write_pins(out / "pins.tcl", args.level, plan)
    if args.level == "acl_slice":
        write_macros(out / "macros.tcl", plan)
    elif args.level == "acl_slice_d2":
        write_macros_d2(out / "macros.tcl", plan)
    print(
        f"{args.level}: {cells} cells, {standard_area:.1f} um2 standard cells, "
        f"core {plan['core_width']:.3f} x {plan['core_height']:.3f} um, "
        f"die {plan['die_width']:.3f} x {plan['die_height']:.3f} um"
    )


if __name__ == "__main__":
    main()

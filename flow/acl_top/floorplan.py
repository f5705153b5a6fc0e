#!/usr/bin/env python3
"""Writes the top's floorplan (die size, partitions, pins, stage regions) and power grid as Tcl."""
import argparse
import math
import os
import re
import sys

# GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_STEP_X = 0.432            # common multiple of the site width and the M5 pitch, so block pins stay on track
M5_PITCH, M5_OFFSET = 0.048, 0.012
M6_PITCH, M6_OFFSET = 0.064, 0.016

# OUTLINE
CHANNEL = 12.0                  # the specification's limit for plain channels
EDGE_MARGIN = 4.32              # least strip at the west and east edges, for the pass-through port buffers
ASPECT = 1.5                    # die width over height, which the edge strips make up
REGION_TOLERANCE = 3.0          # legalizer's reach at a region's edge
SOUTH_STRIP = 20.25             # key register, fan-out, tag line, merge and result
NORTH_MARGIN = 13.5             # configuration bus to the partitions' north pins
CONFIG_BAND = 25.0              # below the slices' north edge, kept clear of the pass-through rows
ESTIMATES = {"acl_slice": (78.0, 245.0), "acl_frontend": (40.0, 120.0)}

# POWER GRID
RAIL_PITCH = 10.8               # M5 and M6 straps, one pair per pitch
# The slices draw most of their power in two SRAM columns under six of their M5 pins, where the
# M6 straps between M7 crossings carried it sideways. M7 carries almost no signals, so it runs at
# half the pitch. A denser M6 took the tracks that clocks and pass-through bits need over the
# slices, and a clock branch then went round a slice.
M7_RAIL_PITCH = RAIL_PITCH / 2
M89_PITCH = 5.0                 # M8 and M9 straps, one pair per pitch
M89_WIDTH = 1.6
BUMP_PITCH = 50.0               # per rail; VSS bumps sit half a pitch off in both axes
PAD_SIZE = 16.0


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def read_lef(path, macro):
    """Size and pin boxes of one macro in a LEF file."""
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (macro, macro), text, re.S | re.M)
    if not body:
        sys.exit(f"{path}: no MACRO {macro}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        use = re.search(r"USE\s+(\w+)", pin)
        layer = re.search(r"LAYER\s+(\w+)", pin)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)
        if rect:
            pins[name] = dict(use=use.group(1) if use else "SIGNAL", layer=layer.group(1),
                              box=tuple(float(v) for v in rect.groups()))
    return width, height, pins


def partition(views, name):
    """The partition's abstract if it exists, else its planned outline, else the estimate."""
    lef = os.path.join(views, name, name + ".lef")
    if os.path.exists(lef):
        width, height, pins = read_lef(lef, name)
        return dict(name=name, width=width, height=height, pins=pins, source=lef)
    outline = os.path.join(os.path.dirname(__file__), "..", name, "outline.mk")
    if os.path.exists(outline):
        die = re.search(r"DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", open(outline).read())
        if die:
            x0, y0, x1, y1 = map(float, die.groups())
            return dict(name=name, width=x1 - x0, height=y1 - y0, pins={}, source=os.path.normpath(outline))
    width, height = ESTIMATES[name]
    return dict(name=name, width=width, height=height, pins={}, source="estimate")


def edge_of(pin, width, height):
    x0, y0, x1, y1 = pin["box"]
    distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    return min(distances, key=distances.get)


def pin_span(block, prefix):
    """x range (relative to the block) of the signal pins whose names start with prefix."""
    xs = [(p["box"][0] + p["box"][2]) / 2 for n, p in block["pins"].items() if n.startswith(prefix) and p["use"] == "SIGNAL"]
    return (min(xs), max(xs)) if xs else None


def plan(views, south_strip=SOUTH_STRIP, north_margin=NORTH_MARGIN):
    slice_view = partition(views, "acl_slice")
    front = partition(views, "acl_frontend")

    # columns west to east: S0 P1 S1 | front end | S2 P2 S3
    order = [("u_slice0", slice_view), ("u_slice1", slice_view), ("u_frontend", front),
             ("u_slice2", slice_view), ("u_slice3", slice_view)]
    bottom = south_strip
    die_height = snap_up(bottom + max(slice_view["height"], front["height"]) + north_margin, ROW_HEIGHT)
    inner = sum(block["width"] for _, block in order) + CHANNEL * (len(order) - 1)
    margin = snap_up(max(EDGE_MARGIN, (ASPECT * die_height - inner) / 2), MACRO_STEP_X)

    x = margin
    places = {}
    for name, block in order:
        places[name] = x
        x = snap_down(x + block["width"] + CHANNEL, MACRO_STEP_X)
    die_width = snap_up(x - CHANNEL + margin, MACRO_STEP_X)
    macros = {name: (places[name], bottom, block) for name, block in order}

    channels = {}
    for label, west, east in (("P1", "u_slice0", "u_slice1"), ("C1", "u_slice1", "u_frontend"),
                              ("C2", "u_frontend", "u_slice2"), ("P2", "u_slice2", "u_slice3")):
        x0 = macros[west][0] + macros[west][2]["width"]
        x1 = macros[east][0]
        channels[label] = (x0, x1)
    return dict(die=(die_width, die_height), macros=macros, channels=channels, slice=slice_view, front=front,
                bottom=bottom)


def write_if_changed(path, text):
    """Keeps the timestamp of an unchanged file, so that make does not rerun the floorplan."""
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as out:
        out.write(text)


def fmt(value):
    return f"{value:.3f}"


def m6_strap_bands(die_height):
    """y ranges of the grid's M6 straps (centred at the offset from the core's edge), with room to spare,
    which the pass-through pins keep clear of."""
    bands = []
    y = ROW_HEIGHT + RAIL_PITCH / 4
    while y < die_height:
        bands.append((y - 0.544 / 2 - 0.15, y + 0.544 / 2 + 0.15))
        y += RAIL_PITCH / 2
    return bands


def side_pins(names, low, high, pitch, offset, keep_out=()):
    """Evenly spread track positions between low and high, skipping keep-out bands."""
    free = []
    position = snap_up(low - offset, pitch) + offset
    while position <= high:
        if not any(a <= position <= b for a, b in keep_out):
            free.append(position)
        position += pitch
    if len(free) < len(names):
        sys.exit(f"{len(names)} pins do not fit between {low:.1f} and {high:.1f} um")
    step = len(free) / len(names)
    return [(name, free[int(i * step)]) for i, name in enumerate(names)]


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def write_floorplan(p, args, out):
    die_width, die_height = p["die"]
    lines = []
    emit = lines.append
    emit(f"# Written by flow/acl_top/floorplan.py from the {os.path.basename(p['slice']['source'])} and {os.path.basename(p['front']['source'])} outlines; edit the generator.")
    emit("")
    emit("# PARTITIONS")
    for name, (x, y, block) in p["macros"].items():
        emit(f"place_macro -macro_name {name} -location {{{fmt(x)} {fmt(y)}}} -orientation R0")
    emit("")

    # pass-through pins face the stage regions, on M6 so that they run over S0 and S3
    slice_height = p["slice"]["height"]
    # the configuration bus runs east-west on M6 along the slices' north edges, so the bus rows stop short
    pt_low, pt_high = p["bottom"] + 2.0, p["bottom"] + slice_height - CONFIG_BAND
    bands = m6_strap_bands(die_height)
    pt_rows = side_pins(bus("pt", 576), pt_low, pt_high, M6_PITCH, M6_OFFSET, bands)
    emit("# PASS-THROUGH PINS")
    emit("# pt_in[i] and pt_out[i] share a row, so each bit runs straight east on M6.")
    for index, (_, y) in enumerate(pt_rows):
        emit(f"place_pin -pin_name pt_in[{index}] -layer M6 -location {{0 {fmt(y)}}} -pin_size {{0.064 0.032}} -force_to_die_boundary")
        emit(f"place_pin -pin_name pt_out[{index}] -layer M6 -location {{{fmt(die_width)} {fmt(y)}}} -pin_size {{0.064 0.032}} -force_to_die_boundary")
    emit("")

    # south edge: key pins under the front end's key pins, result east of them, clock at the centre
    centre = die_width / 2
    front_x = p["macros"]["u_frontend"][0]
    span = pin_span(p["front"], "key_")
    key_low, key_high = (front_x + span[0], front_x + span[1]) if span else (front_x, front_x + p["front"]["width"])
    key_names = ["key_valid"] + bus("key_data", 112)
    key_high = max(key_high, key_low + len(key_names) * 0.24)
    clock_x = snap_down(centre - M5_OFFSET, M5_PITCH) + M5_OFFSET
    south = side_pins(key_names, key_low - 30.0, clock_x - 1.0, M5_PITCH, M5_OFFSET)
    result_names = ["key_ready", "result_valid"] + bus("result_data", 32)
    south += side_pins(result_names, clock_x + 1.0, clock_x + 20.0, M5_PITCH, M5_OFFSET)
    south += [("clk", clock_x), ("rst_n", clock_x + 1.5 * M5_PITCH * 10)]
    emit("# SOUTH PINS")
    for name, x in south:
        emit(f"place_pin -pin_name {name} -layer M5 -location {{{fmt(x)} 0}} -pin_size {{0.024 0.096}} -force_to_die_boundary")
    emit("")

    # north edge: ring in the centre column, scan on either side
    ring_names = ["ring_clk", "ring_rst_n", "ring_in_valid"] + bus("ring_in_data", 16) + ["ring_out_valid"] + bus("ring_out_data", 16)
    scan_names = ["scan_en", "scan_mode"] + bus("scan_in", 25) + bus("scan_out", 25)
    column_low = p["macros"]["u_frontend"][0]
    column_high = column_low + p["front"]["width"]
    north = side_pins(ring_names, column_low + 2.0, column_high - 2.0, M5_PITCH, M5_OFFSET)
    north += side_pins(scan_names, column_low - CHANNEL + 1.0, column_low - 1.0, M5_PITCH, M5_OFFSET)
    emit("# NORTH PINS")
    for name, x in north:
        emit(f"place_pin -pin_name {name} -layer M5 -location {{{fmt(x)} {fmt(die_height)}}} -pin_size {{0.024 0.096}} -force_to_die_boundary")
    emit("")

    write_if_changed(out, "\n".join(lines) + "\n")


def write_regions(p, args, out):
    lines = []
    emit = lines.append
    emit("# Written by flow/acl_top/floorplan.py; edit the generator.")
    emit("")
    slice_height = p["slice"]["height"]
    emit("# STAGE REGIONS")
    emit("# Each region is found by instance name, and an empty match stops the flow so that a renamed RTL")
    emit("# instance cannot leave its stage unplaced. The placer reads a region through its group.")
    emit("proc region_of {name pattern x0 y0 x1 y1} {")
    emit("  set block [ord::get_db_block]")
    emit("  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]")
    emit("  set region [odb::dbRegion_create $block $name]")
    emit("  $region setRegionType INCLUSIVE")
    emit("  set group [odb::dbGroup_create $region $name]")
    emit("  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]")
    emit("  set count 0")
    emit("  foreach inst [$block getInsts] {")
    emit("    if {[string match $pattern [$inst getName]]} {")
    emit("      $region addInst $inst")
    emit("      $group addInst $inst")
    emit("      incr count")
    emit("    }")
    emit("  }")
    emit("  if {$count == 0} { error \"region $name: no instance matches $pattern\" }")
    emit("  puts \"region $name: $count instances in $x0 $y0 $x1 $y1\"")
    emit("}")
    bottom = p["bottom"]
    top = bottom + slice_height
    regions = []
    for label, pattern in (("P1", args.stage1), ("P2", args.stage2)):
        x0, x1 = p["channels"][label]
        regions.append((f"pt_stage{label[1]}", pattern, x0, bottom, x1, top))
    if args.ring:
        # the centre column above the front end, between S1 and S2
        column_low = p["channels"]["C1"][0]
        column_high = p["channels"]["C2"][1]
        regions.append(("ring_stop", args.ring, column_low, bottom + p["front"]["height"] + CHANNEL, column_high, top))
    for name, pattern, x0, y0, x1, y1 in regions:
        emit(f"region_of {name} {{{pattern}}} {fmt(x0)} {fmt(y0)} {fmt(x1)} {fmt(y1)}")
    write_if_changed(out, "\n".join(lines) + "\n")

    check = ["# Written by flow/acl_top/floorplan.py; edit the generator.", "",
             "# Every instance of a region must lie inside its box once placed, give or take the",
             "# legalizer's step at the box's edge.",
             f"set ::region_tolerance {REGION_TOLERANCE}",
             "proc check_region {name pattern x0 y0 x1 y1} {",
             "  set block [ord::get_db_block]",
             "  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
             "  set count 0",
             "  set outside 0",
             "  set farthest 0.0",
             "  foreach inst [$block getInsts] {",
             "    if {![string match $pattern [$inst getName]]} continue",
             "    incr count",
             "    set box [$inst getBBox]",
             "    set distance [expr {max($x0 - double([$box xMin]) / $dbu, double([$box xMax]) / $dbu - $x1,",
             "                            $y0 - double([$box yMin]) / $dbu, double([$box yMax]) / $dbu - $y1, 0.0)}]",
             "    set farthest [expr {max($farthest, $distance)}]",
             "    if {$distance > $::region_tolerance} {",
             "      incr outside",
             "      if {$outside <= 5} { puts \"region $name: [$inst getName] lies [format %.2f $distance] um outside\" }",
             "    }",
             "  }",
             "  puts \"region $name: $count instances, farthest [format %.2f $farthest] um outside the box\"",
             "  if {$count == 0 || $outside > 0} { error \"region $name: $outside of $count instances outside\" }",
             "}"]
    for name, pattern, x0, y0, x1, y1 in regions:
        check.append(f"check_region {name} {{{pattern}}} {fmt(x0)} {fmt(y0)} {fmt(x1)} {fmt(y1)}")
    write_if_changed(os.path.join(os.path.dirname(out), "region_check.tcl"), "\n".join(check) + "\n")


def write_pdn(p, out):
    lines = f"""# Written by flow/acl_top/floorplan.py; edit the generator.

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {{^VSS$}} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing {RAIL_PITCH / 2 - 0.12:.3f} -pitch {RAIL_PITCH} -offset {RAIL_PITCH / 4}
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing {RAIL_PITCH / 2 - 0.544:.3f} -pitch {RAIL_PITCH} -offset {RAIL_PITCH / 4}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing {M7_RAIL_PITCH / 2 - 0.544:.3f} -pitch {M7_RAIL_PITCH} -offset {M7_RAIL_PITCH / 4}
add_pdn_stripe -grid top -layer M8 -width {M89_WIDTH} -spacing {M89_PITCH / 2 - M89_WIDTH:.3f} -pitch {M89_PITCH} -offset {M89_PITCH / 4 - M89_WIDTH / 2:.3f}
add_pdn_stripe -grid top -layer M9 -width {M89_WIDTH} -spacing {M89_PITCH / 2 - M89_WIDTH:.3f} -pitch {M89_PITCH} -offset {M89_PITCH / 4 - M89_WIDTH / 2:.3f}
add_pdn_connect -grid top -layers {{M1 M2}}
add_pdn_connect -grid top -layers {{M2 M5}}
add_pdn_connect -grid top -layers {{M5 M6}}

# The default V6 and V8 arrays break the cut spacing rules, so both are spread.
add_pdn_connect -grid top -layers {{M6 M7}} -cut_pitch 0.078
add_pdn_connect -grid top -layers {{M7 M8}}
add_pdn_connect -grid top -layers {{M8 M9}} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M5 straps, which the top's M6 straps cross.
define_pdn_grid -macro -name partitions -cells {{acl_slice acl_frontend}} -halo {{0 0 0 0}} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {{M5 M6}}
"""
    write_if_changed(out, lines)


def write_area(p, out):
    # The core stays a row and a pin step inside the die, so that no rail or strap end crosses it.
    die_width, die_height = p["die"]
    die = f"0 0 {fmt(die_width)} {fmt(die_height)}"
    core = f"{fmt(MACRO_STEP_X)} {fmt(ROW_HEIGHT)} {fmt(die_width - MACRO_STEP_X)} {fmt(die_height - ROW_HEIGHT)}"
    write_if_changed(out, f"# Written by flow/acl_top/floorplan.py.\nexport DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def report(p):
    die_width, die_height = p["die"]
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.2f}")
    for name, (x, y, block) in p["macros"].items():
        print(f"{name:11s} {block['name']:13s} at {x:8.3f} {y:8.3f} size {block['width']:.3f} x {block['height']:.3f} ({block['source']})")
    for label, (x0, x1) in p["channels"].items():
        print(f"channel {label} {x1 - x0:.3f} um")
        if x1 - x0 > CHANNEL + 1e-6:
            sys.exit(f"channel {label} is wider than {CHANNEL} um")
    for block in (p["slice"], p["front"]):
        sides = {}
        for name, pin in block["pins"].items():
            if pin["use"] == "SIGNAL":
                sides.setdefault(edge_of(pin, block["width"], block["height"]), set()).add(re.sub(r"\[\d+\]$", "", name))
        for side, names in sorted(sides.items()):
            print(f"{block['name']} {side}: {' '.join(sorted(names))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with acl_slice/ and acl_frontend/ views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage1", required=True, help="instance pattern of pass-through stage 1")
    parser.add_argument("--stage2", required=True, help="instance pattern of pass-through stage 2")
    parser.add_argument("--ring", default="", help="instance pattern of the ring stop")
    parser.add_argument("--south-strip", type=float, default=SOUTH_STRIP)
    parser.add_argument("--north-margin", type=float, default=NORTH_MARGIN)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    p = plan(args.views, args.south_strip, args.north_margin)
    report(p)
    write_area(p, os.path.join(args.out, "area.mk"))
    write_floorplan(p, args, os.path.join(args.out, "floorplan.tcl"))
    write_regions(p, args, os.path.join(args.out, "regions.tcl"))
    write_pdn(p, os.path.join(args.out, "pdn.tcl"))


if __name__ == "__main__":
    main()

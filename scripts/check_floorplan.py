# Holds a placed partition or top to the floorplan and scan targets of the specification.
import os
import re
import tomllib

from layout_db import REPOSITORY, arguments, fail, passed, physical_only, read_block, read_settings, run

# LEVELS
# A level is named by its flow folder (flow/LEVEL/config.mk). D2's levels build A0's modules.
MODULE = {"acl_slice_d2": "acl_slice", "acl_top_d2": "acl_top"}

# TARGETS
UTILIZATION = {"acl_slice": 52.0, "acl_frontend": 58.0, "acl_slice_d2": 65.0}
UTILIZATION_TOLERANCE = 3.0
TOP_LAYER = {"acl_slice": "M5", "acl_frontend": "M5", "acl_top": "M7", "acl_slice_d2": "M5", "acl_top_d2": "M7"}
CHAINS = {"acl_slice": 4, "acl_frontend": 4, "acl_top": 5, "acl_slice_d2": 4, "acl_top_d2": 5}
CHAIN_SPREAD = 0.10
HALO_UM = 1.0
ASPECT = (1.3, 1.7)
SLICE_EDGES = [("lu_", "S"), ("win_", "S"), ("clk", "S"), ("rst_sync", "S"), ("cfg_", "N"), ("scan_", "N")]
TOP_EDGES = [("pt_in", "W"), ("pt_out", "E"), ("key_", "S"), ("result_", "S"),
             ("clk", "S"), ("rst_n", "S"), ("ring_", "N"), ("scan_", "N")]
PIN_EDGES = {
    "acl_slice": SLICE_EDGES,
    "acl_frontend": [("key_", "S"), ("lu_", "S"), ("clk", "S"), ("rst_sync", "S"),
                     ("cfg_", "N"), ("scan_", "N")],
    "acl_top": TOP_EDGES,
    "acl_slice_d2": SLICE_EDGES,
    "acl_top_d2": TOP_EDGES,
}

# D2 SLICE
# The columns hang from the core's north edge and reach down to the south edge, so every pin
# stands over the spine between the column halos. The 128x64 stands in the spine, pins west.
SPINE_PINS = {"acl_slice_d2"}
SPINE_MACRO = {"acl_slice_d2": "fakeram7_128x64"}
SPINE_BACK_GAP_UM = 3.0         # 128x64 to the east column, two halos
SITE_UM = 0.054
COLUMN_MACRO = "fakeram_256x64"


def level_of(config_path):
    return os.path.basename(os.path.dirname(os.path.abspath(config_path)))


def module_of(level):
    return MODULE.get(level, level)


def die_area_goal(level):
    path = os.path.join(REPOSITORY, "signoff", f"{level}.limits.toml")
    if not os.path.isfile(path):
        return None, path
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise RuntimeError(f"cannot read {path}: {error}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        return None, path
    if any("max" not in goal for goal in goals):
        raise RuntimeError(f"{path}: a die_area_um2 goal without max")
    return min(float(goal["max"]) for goal in goals), path


def edge_of(box, die):
    distances = {
        "W": box.xMin() - die.xMin(),
        "E": die.xMax() - box.xMax(),
        "S": box.yMin() - die.yMin(),
        "N": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def column_edges(block, halos=True):
    """Inner edges of the two macro columns, west and east, in DBU, with or without their halos."""
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    west, east = [], []
    for inst in block.getInsts():
        if inst.getMaster().getName() != COLUMN_MACRO:
            continue
        box = inst.getBBox()
        halo = inst.getHalo() if halos else None
        if (box.xMin() + box.xMax()) / 2 < centre:
            west.append(box.xMax() + (halo.xMax() if halo else 0))
        else:
            east.append(box.xMin() - (halo.xMin() if halo else 0))
    if not west or not east:
        raise RuntimeError(f"no {COLUMN_MACRO} column on both sides of the core")
    return max(west), min(east)


def check_pins(block, level, dbu):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    spine = column_edges(block) if level in SPINE_PINS else None
    top_layer = TOP_LAYER[level]
    top_number = int(top_layer[1:])
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        pins = term.getBPins()
        if not pins:
            unplaced.append(name)
            continue
        expected = next((edge for prefix, edge in PIN_EDGES[level] if name.startswith(prefix)), None)
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if int(re.sub(r"\D", "", layer) or 0) > top_number:
                    wrong.append(f"{name} on {layer} above {top_layer}")
                if expected and edge_of(box, die) != expected:
                    wrong.append(f"{name} on edge {edge_of(box, die)}, expected {expected}")
                if spine and not spine[0] <= box.xMin() <= box.xMax() <= spine[1]:
                    wrong.append(f"{name} at x {box.xMin() / dbu:.3f} um, outside the spine "
                                 f"{spine[0] / dbu:.3f} to {spine[1] / dbu:.3f} um")
    if unplaced:
        fail(f"pins: {len(unplaced)} ports without a pin, e.g. {unplaced[:3]}")
    if wrong:
        fail(f"pins: {len(wrong)} pin shapes off their edge or layer, e.g. {wrong[:3]}")
    elif spine:
        passed(f"pins: every signal pin on its edge and layer, over the spine "
               f"{spine[0] / dbu:.3f} to {spine[1] / dbu:.3f} um")
    else:
        passed("pins: every signal pin on its edge and layer")


def rows_near(block, box, reach):
    found = []
    for row in block.getRows():
        area = row.getBBox()
        if (area.xMin() < box.xMax() + reach and box.xMin() - reach < area.xMax()
                and area.yMin() < box.yMax() + reach and box.yMin() - reach < area.yMax()):
            found.append(row.getName())
    return found


def check_macros(block, level, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    problems = []
    for inst in macros:
        box = inst.getBBox()
        if not inst.isFixed():
            problems.append(f"{inst.getName()} not fixed")
        halo = inst.getHalo()
        if halo is None and module_of(level) == "acl_top":
            # A partition has no placement halo at the top; the rows cut around it keep cells off.
            near = rows_near(block, box, round(HALO_UM * dbu))
            if near:
                problems.append(f"{inst.getName()} has rows within {HALO_UM} um, e.g. {near[:2]}")
        elif halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < HALO_UM * dbu:
            problems.append(f"{inst.getName()} has no {HALO_UM} um halo")
        if module_of(level) == "acl_slice":
            west = (box.xMin() + box.xMax()) / 2 < centre
            orient = inst.getOrient()
            # Kit SRAM pins are on the master's west edge: MY turns them east.
            expected = "MY" if west else "R0"
            if inst.getMaster().getName() == SPINE_MACRO.get(level):
                expected = "R0"
            if orient not in (expected, "MX" if expected == "R0" else "R180"):
                problems.append(f"{inst.getName()} orientation {orient}, expected pins facing the spine ({expected})")
    for index, one in enumerate(macros):
        for other in macros[index + 1:]:
            first, second = one.getBBox(), other.getBBox()
            if (first.xMin() < second.xMax() and second.xMin() < first.xMax()
                    and first.yMin() < second.yMax() and second.yMin() < first.yMax()):
                problems.append(f"{one.getName()} overlaps {other.getName()}")
    if module_of(level) == "acl_slice" and len(macros) != 11:
        problems.append(f"{len(macros)} macros, expected 11")

    # The 128x64 stands in the spine with its back to the east column and its pins to the wider gap.
    if level in SPINE_MACRO:
        spine_low, spine_high = column_edges(block)
        west, east = column_edges(block, halos=False)
        for inst in macros:
            if inst.getMaster().getName() != SPINE_MACRO[level]:
                continue
            box = inst.getBBox()
            back = (east - box.xMax()) / dbu
            pin_side = (box.xMin() - west) / dbu
            if not spine_low <= box.xMin() <= box.xMax() <= spine_high:
                problems.append(f"{inst.getName()} outside the spine between the column halos")
            elif back > SPINE_BACK_GAP_UM + SITE_UM:
                problems.append(f"{inst.getName()} {back:.3f} um from the east column, at most {SPINE_BACK_GAP_UM}")
            elif pin_side <= back:
                problems.append(f"{inst.getName()} keeps {pin_side:.3f} um on its pin side, less than its back")
    if problems:
        fail(f"macros: {len(problems)} problems, e.g. {problems[:3]}")
    else:
        passed(f"macros: {len(macros)} fixed, with halos, facing the spine, no overlap")


def check_utilization(block, level, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical_only(master):
            continue
        if inst.getName().startswith(("spare_", "TAP_", "PHY_")):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    value = 100.0 * cell_area / core_area
    target = UTILIZATION.get(level)
    if target is None:
        passed(f"utilization: {value:.1f}% (no starting target at this level)")
    elif abs(value - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization: {value:.1f}%, starting target {target}% within {UTILIZATION_TOLERANCE}")
    else:
        passed(f"utilization: {value:.1f}% against {target}%")


# The die-area goal of the level's locked limits adds a line only when the die is over it.
def check_outline(block, level, dbu):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    if module_of(level) == "acl_top" and not ASPECT[0] <= ratio <= ASPECT[1]:
        fail(f"outline: aspect {ratio:.2f}, expected near 3:2 with the long side east-west")
    else:
        passed(f"outline: {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, aspect {ratio:.2f}")
    goal, path = die_area_goal(level)
    area = die.dx() * die.dy() / dbu / dbu
    if goal is not None and area > goal:
        fail(f"outline: die area {area:.0f} um2 over the goal of {goal:.0f} um2 in {os.path.relpath(path, REPOSITORY)}")


def next_scan_flop(net, seen, depth=0):
    # Repair after placement can split a flop's output net, which leaves the next SI behind a
    # buffer, so the walk follows buffers too.
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen:
            return iterm.getInst()
    if depth >= 4:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                found = next_scan_flop(output.getNet(), seen, depth + 1)
                if found is not None:
                    return found
    return None


def chain_lengths(block):
    lengths = []
    for term in block.getBTerms():
        if not re.fullmatch(r"scan_in\[\d+\]", term.getName()):
            continue
        net = term.getNet()
        seen = set()
        while net is not None:
            inst = next_scan_flop(net, seen)
            if inst is None:
                break
            seen.add(inst.getName())
            out = inst.findITerm("QN") or inst.findITerm("Q")
            net = out.getNet() if out else None
        lengths.append(len(seen))
    return lengths


def check_chains(block, level):
    lengths = chain_lengths(block)
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"DFFH|DFFL", inst.getMaster().getName())]
    live = [length for length in lengths if length > 0]
    if plain_flops:
        fail(f"chains: {len(plain_flops)} flops without scan, e.g. {plain_flops[:3]}")
    if len(live) != CHAINS[level]:
        fail(f"chains: {len(live)} stitched chains, expected {CHAINS[level]} (lengths {lengths})")
    elif sum(live) != scan_flops:
        fail(f"chains: {sum(live)} flops on chains, {scan_flops} scan flops in the design")
    elif max(live) - min(live) > CHAIN_SPREAD * max(live) + 1:
        fail(f"chains: lengths {live} differ by more than {CHAIN_SPREAD:.0%}")
    else:
        passed(f"chains: {len(live)} chains of {live} flops")


def check_settings(settings, level):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer != TOP_LAYER[level]:
        fail(f"settings: MAX_ROUTING_LAYER is {layer}, expected {TOP_LAYER[level]}")
    else:
        passed(f"settings: routing up to {layer}")


# The level comes from the configuration's folder, and its database must hold the level's module.
def open_level(odb_path, config_path):
    level = level_of(config_path)
    if level not in TOP_LAYER:
        fail(f"{config_path} is not the configuration of a level of this project")
        return None
    settings = read_settings(config_path)
    block = read_block(odb_path)
    module = module_of(level)
    if block.getName() != module:
        fail(f"design {block.getName()} in {odb_path}, but level {level} builds {module}")
        return None
    print(f"checking {level if level == module else f'{level} ({module})'} in {odb_path}")
    return level, settings, block


def main():
    odb_path, config_path = arguments(2, "scripts/check_floorplan.py DB CONFIG.mk")[:2]
    opened = open_level(odb_path, config_path)
    if opened is None:
        return
    level, settings, block = opened
    dbu = block.getDbUnitsPerMicron()
    check_settings(settings, level)
    check_outline(block, level, dbu)
    check_utilization(block, level, dbu)
    check_pins(block, level, dbu)
    check_macros(block, level, dbu)
    check_chains(block, level)


if __name__ == "__main__":
    run(main)

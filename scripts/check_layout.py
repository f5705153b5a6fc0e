import functools
import json
import math
import os

import odb

from check_floorplan import (SPINE_BACK_GAP_UM, SPINE_MACRO, TOP_LAYER, UTILIZATION, UTILIZATION_TOLERANCE,
                             check_outline, check_pins, check_settings, module_of, open_level)
from layout_db import area_um2, arguments, fail, note, passed, physical_only, run

# CHANNEL TARGETS
CHANNEL_MAX_UM = 12.0           # plain channels between partitions
SOUTH_STRIP_UM = 20.25          # die edge to every partition at the top
NORTH_MARGIN_UM = 13.5          # die edge to the slices at the top
EDGE_STRIP_UM = 4.32            # least west and east strip at the top, for the pass-through buffers
SPINE_UM = 32.95                # between the halos of the slice's two macro columns
SOUTH_BAND_UM = 12.36           # slice core edge to the lowest macro, six grid steps less the bank gaps
FLUSH_UM = 0.27                 # a slice column against a core edge, within one row
BANK_GAP_UM = 0.432             # between stacked banks of a slice column, nine M4 tracks
TOLERANCE_UM = 0.054            # one site

# TOP STRIPS
# South strip, north margin and least west and east strip of each top level, from the die
TOP_STRIPS = {
    "acl_top": (SOUTH_STRIP_UM, NORTH_MARGIN_UM, EDGE_STRIP_UM),
    "acl_top_d2": (18.36, 12.96, 4.32),
}

# D2 SLICE
D2_SPINE_UM = 27.04             # between the column halos, as floorplanned
ROW_UM = 0.27                   # one standard-cell row
M4_PITCH_UM = 0.048             # the macros' pins stay on this track grid

SUPPLY_PIN_LAYER = "M5"
SIDES = ("W", "E", "S", "N")


def floorplan_metrics(odb_path, level):
    folder = os.path.dirname(os.path.abspath(odb_path))
    while folder != os.path.dirname(folder):
        candidate = os.path.join(folder, "logs", "asap7", level, "base", "2_1_floorplan.json")
        if os.path.isdir(os.path.dirname(candidate)):
            return candidate
        folder = os.path.dirname(folder)
    raise RuntimeError(f"no floorplan log folder above {odb_path}")


def check_utilization(block, level, dbu, metrics_path):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if not os.path.isfile(metrics_path):
        raise RuntimeError(f"cannot read floorplan metrics {metrics_path}")
    metrics = json.load(open(metrics_path))
    try:
        start = 100.0 * float(metrics["floorplan__design__instance__utilization"])
        start_core = float(metrics["floorplan__design__core__area"])
    except (KeyError, TypeError, ValueError) as error:
        raise RuntimeError(f"{metrics_path}: no floorplan utilization or core area ({error})")

    # The floorplan's figure is only this layout's if the core has not changed since.
    if abs(start_core - core_area) > 1.0:
        fail(f"utilization: floorplan core {start_core:.0f} um2, final core {core_area:.0f} um2; "
             f"{metrics_path} is from another run")
        return

    cell_area = 0.0
    for inst in block.getInsts():
        if not physical_only(inst.getMaster()):
            cell_area += area_um2(inst.getMaster(), dbu)
    note(f"utilization now {100.0 * cell_area / core_area:.1f}% "
         f"(cells and macros over the core, taps, fill and decap left out)")
    target = UTILIZATION.get(level)
    if target is None:
        passed(f"utilization: {start:.1f}% at the floorplan (no starting target at this level)")
    elif abs(start - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization: {start:.1f}% at the floorplan, starting target {target}% within {UTILIZATION_TOLERANCE}")
    else:
        passed(f"utilization: {start:.1f}% at the floorplan against {target}%")


# CHANNELS
def gaps(macros, core):
    """Distance from each side of each macro to the next macro or core edge facing it."""
    result = {}
    for inst in macros:
        box = inst.getBBox()
        for side in SIDES:
            across = side in ("W", "E")
            best = None
            for other in macros:
                if other is inst:
                    continue
                facing = other.getBBox()
                if across:
                    overlap = min(box.yMax(), facing.yMax()) - max(box.yMin(), facing.yMin())
                    gap = facing.xMin() - box.xMax() if side == "E" else box.xMin() - facing.xMax()
                else:
                    overlap = min(box.xMax(), facing.xMax()) - max(box.xMin(), facing.xMin())
                    gap = facing.yMin() - box.yMax() if side == "N" else box.yMin() - facing.yMax()
                if overlap > 0 and gap >= 0 and (best is None or gap < best[0]):
                    best = (gap, other)
            if best is None:
                edge = {"W": box.xMin() - core.xMin(), "E": core.xMax() - box.xMax(),
                        "S": box.yMin() - core.yMin(), "N": core.yMax() - box.yMax()}[side]
                best = (edge, None)
            result[(inst, side)] = best
    return result


def slice_rule(inst, side, other, gap, block, dbu, level):
    core = block.getCoreArea()
    box = inst.getBBox()
    west_column = (box.xMin() + box.xMax()) / 2 < (core.xMin() + core.xMax()) / 2
    outer = "W" if west_column else "E"
    if other is not None and side in ("N", "S"):
        return "bank gap", abs(gap - BANK_GAP_UM) <= 0.01, f"{BANK_GAP_UM}"
    if other is not None:
        halo = inst.getHalo()
        spine = gap - (halo.xMax() + other.getHalo().xMin()) / dbu if halo else gap
        return f"spine {spine:.2f} um between halos", spine >= SPINE_UM - TOLERANCE_UM, f"{SPINE_UM}"
    if side in (outer, "N"):
        return "column to core edge", gap <= FLUSH_UM, f"at most {FLUSH_UM}"
    if side == "S":
        return "south band", gap >= SOUTH_BAND_UM - TOLERANCE_UM, f"at least {SOUTH_BAND_UM}"
    return None


def top_rule(inst, side, other, gap, block, dbu, level):
    south_strip, north_margin, edge_strip = TOP_STRIPS[level]
    die = block.getDieArea()
    core = block.getCoreArea()
    offset = {"W": core.xMin() - die.xMin(), "E": die.xMax() - core.xMax(),
              "S": core.yMin() - die.yMin(), "N": die.yMax() - core.yMax()}[side] / dbu
    if other is not None and side in ("W", "E"):
        return "channel between partitions", gap <= CHANNEL_MAX_UM + 1e-3, f"at most {CHANNEL_MAX_UM}"
    if other is not None:
        return None
    from_die = gap + offset
    if side == "S":
        return (f"south strip {from_die:.2f} um from the die", abs(from_die - south_strip) <= 0.01,
                f"{south_strip} from the die")
    if side == "N" and inst.getMaster().getName() == "acl_slice":
        return (f"north margin {from_die:.2f} um from the die", from_die >= north_margin - 0.01,
                f"at least {north_margin} from the die")
    if side in ("W", "E"):
        return (f"{side} strip {from_die:.2f} um from the die", from_die >= edge_strip - 0.01,
                f"at least {edge_strip} from the die")
    return None


def rows_under(block, box):
    """Rows that reach into the strip between the core's south edge and a macro."""
    core = block.getCoreArea()
    found = []
    for row in block.getRows():
        area = row.getBBox()
        if (area.xMin() < box.xMax() and box.xMin() < area.xMax()
                and area.yMin() < box.yMin() and core.yMin() < area.yMax()):
            found.append(row.getName())
    return found


def back_gap(spine_macro, block):
    """Distance from the 128x64 to the nearest macro east of it, in DBU, or None."""
    box = spine_macro.getBBox()
    found = [other.getBBox().xMin() - box.xMax() for other in block.getInsts()
             if other.getMaster().isBlock() and other.getBBox().xMin() >= box.xMax()
             and min(box.yMax(), other.getBBox().yMax()) > max(box.yMin(), other.getBBox().yMin())]
    return min(found) if found else None


# D2's columns and the 128x64 stand one row and the row halo above the core's south edge, on the
# M4 track grid. That row ties the spine's grid to the column straps, and a placement blockage
# over it under each bottom bank keeps logic out from under a column. The 128x64 in the spine keeps its
# back to the east column and its pins (R0 or MX) to the wider gap on its west.
def slice_d2_rule(inst, side, other, gap, block, dbu, level, row_halo):
    core = block.getCoreArea()
    box = inst.getBBox()
    spine_macro = next((macro for macro in (inst, other)
                        if macro is not None and macro.getMaster().getName() == SPINE_MACRO[level]), None)
    if spine_macro is not None and side in ("W", "E"):
        facing = side if spine_macro is inst else {"W": "E", "E": "W"}[side]
        if facing == "E":
            return ("back of the 128x64 to the east column",
                    other is not None and gap <= SPINE_BACK_GAP_UM + TOLERANCE_UM, f"at most {SPINE_BACK_GAP_UM}")
        back = back_gap(spine_macro, block)
        back_text = "none" if back is None else f"{back / dbu:.3f} um"
        orient = spine_macro.getOrient()
        return (f"pin side of the 128x64 in {orient}, back {back_text}",
                other is not None and back is not None and gap > back / dbu and orient in ("R0", "MX"),
                "wider than its back, pins west")
    core_y = core.yMin() / dbu
    tie_row = math.ceil(round((core_y + ROW_UM + row_halo) / M4_PITCH_UM, 6)) * M4_PITCH_UM - core_y
    if spine_macro is inst:
        if side == "S":
            return ("128x64 over the tie row", abs(gap - tie_row) <= TOLERANCE_UM, f"{tie_row:.3f}")
        return None
    if other is not None and side in ("N", "S"):
        return "bank gap", abs(gap - BANK_GAP_UM) <= 0.01, f"{BANK_GAP_UM}"
    if other is not None:
        halo = inst.getHalo()
        spine = gap - (halo.xMax() + other.getHalo().xMin()) / dbu if halo else gap
        return f"spine {spine:.2f} um between halos", spine >= D2_SPINE_UM - TOLERANCE_UM, f"{D2_SPINE_UM}"
    outer = "W" if (box.xMin() + box.xMax()) / 2 < (core.xMin() + core.xMax()) / 2 else "E"
    if side in (outer, "N"):
        return "column to core edge", gap <= FLUSH_UM, f"at most {FLUSH_UM}"
    if side == "S":
        covered = any(blockage.getBBox().xMin() <= box.xMin() and blockage.getBBox().xMax() >= box.xMax()
                      and blockage.getBBox().yMin() <= core.yMin() and blockage.getBBox().yMax() >= box.yMin()
                      for blockage in block.getBlockages())
        label = "column over the tie row" + ("" if covered else " without a placement blockage under it")
        return label, abs(gap - tie_row) <= TOLERANCE_UM and covered, f"{tie_row:.3f}, blockage under it"
    return None


def setting_um(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise RuntimeError(f"no {name} in microns in the configuration")


def check_channels(block, level, dbu, settings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        passed("channels: no macros at this level")
        return
    if level == "acl_slice":
        rule_of = slice_rule
    elif level == "acl_slice_d2":
        rule_of = functools.partial(slice_d2_rule, row_halo=setting_um(settings, "MACRO_ROWS_HALO_Y"))
    else:
        rule_of = top_rule
    seen = set()
    misses = []
    for (inst, side), (gap, other) in sorted(gaps(macros, block.getCoreArea()).items(),
                                             key=lambda item: (item[0][0].getName(), item[0][1])):
        pair = frozenset((inst.getName(), other.getName())) if other else (inst.getName(), side)
        if pair in seen:
            continue
        seen.add(pair)
        gap_um = gap / dbu
        rule = rule_of(inst, side, other, gap_um, block, dbu, level)
        where = f"{inst.getName()} {side} to {other.getName() if other else 'core edge'}"
        if rule is None:
            print(f"  {where:40s} {gap_um:8.3f} um")
            continue
        label, good, limit = rule
        print(f"  {where:40s} {gap_um:8.3f} um  {label}, plan {limit}{'' if good else '  MISS'}")
        if not good:
            misses.append(f"{where} {gap_um:.3f} um ({label}, plan {limit})")
    if misses:
        fail(f"channels: {len(misses)} off the plan, e.g. {misses[:3]}")
    else:
        passed(f"channels: {len(seen)} macro sides as the plan gives them")


# LAYER USE
def routing_level(layer):
    return layer.getRoutingLevel() if layer is not None else 0


def net_layers(net):
    levels = {}
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                levels[routing_level(layer)] = layer.getName()
            via = None
            if opcode == odb.dbWireDecoder.VIA:
                via = decoder.getVia()
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
            if via is not None:
                top = via.getTopLayer()
                levels[routing_level(top)] = top.getName()
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else box.getTechVia().getTopLayer()
            levels[routing_level(layer)] = layer.getName()
    return levels


def check_wires(block, level):
    top_layer = TOP_LAYER[level]
    limit = block.getTech().findLayer(top_layer).getRoutingLevel()
    routed = 0
    signal_nets = 0
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        signal_nets += 1
        levels = net_layers(net)
        if levels:
            routed += 1
        above = sorted(name for number, name in levels.items() if number > limit)
        if above:
            high.append(f"{net.getName()} on {' '.join(above)}")
    if routed == 0:
        fail(f"layers: none of {signal_nets} signal and clock nets has a routed wire, "
             f"so layer use cannot be judged")
    elif high:
        fail(f"layers: {len(high)} signal or clock nets above {top_layer}, e.g. {high[:3]}")
    else:
        passed(f"layers: {routed} of {signal_nets} signal and clock nets routed, none above {top_layer}")


def pin_layers(shapes):
    return {box.getTechLayer().getName() for box in shapes if box.getTechLayer() is not None}


def check_supply_pins(block, level):
    problems = []
    found = []
    if module_of(level) == "acl_top":
        masters = {inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}
        for master in sorted(masters, key=lambda item: item.getName()):
            for mterm in master.getMTerms():
                if mterm.getSigType() not in ("POWER", "GROUND"):
                    continue
                layers = pin_layers(box for pin in mterm.getMPins() for box in pin.getGeometry())
                found.append(f"{master.getName()}/{mterm.getName()} {' '.join(sorted(layers))}")
                if layers != {SUPPLY_PIN_LAYER}:
                    problems.append(f"{master.getName()}/{mterm.getName()} on {sorted(layers)}")
        expected = {"acl_slice", "acl_frontend"}
        missing = expected - {master.getName() for master in masters}
        if missing:
            problems.append(f"no partition {sorted(missing)}")
    else:
        kinds = set()
        for term in block.getBTerms():
            if term.getSigType() not in ("POWER", "GROUND"):
                continue
            kinds.add(term.getSigType())
            layers = pin_layers(box for pin in term.getBPins() for box in pin.getBoxes())
            found.append(f"{term.getName()} {' '.join(sorted(layers))}")
            if layers != {SUPPLY_PIN_LAYER}:
                problems.append(f"{term.getName()} on {sorted(layers) or 'no pin'}")
        if kinds != {"POWER", "GROUND"}:
            problems.append(f"supply ports {sorted(kinds)}, expected POWER and GROUND")
    if problems:
        fail(f"supply pins: {len(problems)} off {SUPPLY_PIN_LAYER}, e.g. {problems[:3]}")
    else:
        passed(f"supply pins: {', '.join(found)}")


def main():
    given = arguments(2, "scripts/check_layout.py DB CONFIG.mk [FLOORPLAN.json]")
    odb_path, config_path = given[:2]
    opened = open_level(odb_path, config_path)
    if opened is None:
        return
    level, settings, block = opened
    dbu = block.getDbUnitsPerMicron()
    check_settings(settings, level)
    metrics_path = given[2] if len(given) > 2 else floorplan_metrics(odb_path, level)
    check_utilization(block, level, dbu, metrics_path)
    check_channels(block, level, dbu, settings)
    check_outline(block, level, dbu)
    check_pins(block, level, dbu)
    check_wires(block, level)
    check_supply_pins(block, level)


if __name__ == "__main__":
    run(main)

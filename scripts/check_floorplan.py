# Holds a placed partition or top to the floorplan and scan targets of the specification.
import re

from layout_db import arguments, fail, passed, physical_only, read_block, read_settings, run

# TARGETS
UTILIZATION = {"acl_slice": 52.0, "acl_frontend": 58.0}
UTILIZATION_TOLERANCE = 3.0
TOP_LAYER = {"acl_slice": "M5", "acl_frontend": "M5", "acl_top": "M7"}
CHAINS = {"acl_slice": 4, "acl_frontend": 4, "acl_top": 5}
CHAIN_SPREAD = 0.10
HALO_UM = 1.0
ASPECT = (1.3, 1.7)
PIN_EDGES = {
    "acl_slice": [("lu_", "S"), ("win_", "S"), ("clk", "S"), ("rst_sync", "S"),
                  ("cfg_", "N"), ("scan_", "N")],
    "acl_frontend": [("key_", "S"), ("lu_", "S"), ("clk", "S"), ("rst_sync", "S"),
                     ("cfg_", "N"), ("scan_", "N")],
    "acl_top": [("pt_in", "W"), ("pt_out", "E"), ("key_", "S"), ("result_", "S"),
                ("clk", "S"), ("rst_n", "S"), ("ring_", "N"), ("scan_", "N")],
}

def edge_of(box, die):
    distances = {
        "W": box.xMin() - die.xMin(),
        "E": die.xMax() - box.xMax(),
        "S": box.yMin() - die.yMin(),
        "N": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, level, dbu):
    die = block.getDieArea()
    wrong = []
    unplaced = []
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
    if unplaced:
        fail(f"pins: {len(unplaced)} ports without a pin, e.g. {unplaced[:3]}")
    if wrong:
        fail(f"pins: {len(wrong)} pin shapes off their edge or layer, e.g. {wrong[:3]}")
    else:
        passed("pins: every signal pin on its edge and layer")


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
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < HALO_UM * dbu:
            problems.append(f"{inst.getName()} has no {HALO_UM} um halo")
        if level == "acl_slice":
            west = (box.xMin() + box.xMax()) / 2 < centre
            orient = inst.getOrient()
            # Kit SRAM pins are on the master's west edge: MY turns them east.
            expected = "MY" if west else "R0"
            if orient not in (expected, "MX" if expected == "R0" else "R180"):
                problems.append(f"{inst.getName()} orientation {orient}, expected pins facing the spine ({expected})")
    for index, one in enumerate(macros):
        for other in macros[index + 1:]:
            first, second = one.getBBox(), other.getBBox()
            if (first.xMin() < second.xMax() and second.xMin() < first.xMax()
                    and first.yMin() < second.yMax() and second.yMin() < first.yMax()):
                problems.append(f"{one.getName()} overlaps {other.getName()}")
    if level == "acl_slice" and len(macros) != 11:
        problems.append(f"{len(macros)} macros, expected 11")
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


def check_outline(block, level, dbu):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    if level == "acl_top" and not ASPECT[0] <= ratio <= ASPECT[1]:
        fail(f"outline: aspect {ratio:.2f}, expected near 3:2 with the long side east-west")
    else:
        passed(f"outline: {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, aspect {ratio:.2f}")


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


def main():
    odb_path, config_path = arguments(2, "scripts/check_floorplan.py DB CONFIG.mk")[:2]
    settings = read_settings(config_path)
    block = read_block(odb_path)
    level = block.getName()
    if level not in TOP_LAYER:
        fail(f"design {level} is not a level of this project")
        return
    dbu = block.getDbUnitsPerMicron()
    print(f"checking {level} in {odb_path}")
    check_settings(settings, level)
    check_outline(block, level, dbu)
    check_utilization(block, level, dbu)
    check_pins(block, level, dbu)
    check_macros(block, level, dbu)
    check_chains(block, level)


if __name__ == "__main__":
    run(main)

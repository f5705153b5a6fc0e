import bisect
import math
import re

from layout_db import area_um2, arguments, fail, note, passed, physical_only, read_block, run

AREA_LIMIT_PCT = 2.0
REACH_UM = 25.0
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
KINDS = [("scan flop", "SDFH"), ("NAND", "NAND"), ("NOR", "NOR"), ("AOI", "AOI"),
         ("mux (AO22)", "AO22"), ("inverter", "INV"), ("tie", "TIE")]


def spare_groups(block):
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise RuntimeError(f"spare cell name not understood: {name}")
        groups.setdefault(int(match[1]), []).append(inst)
    return groups


def driven(net):
    if net is None:
        return False
    return bool(net.getBTerms()) or any(iterm.isOutputSignal() for iterm in net.getITerms())


def check_groups(groups):
    problems = []
    for index, cells in sorted(groups.items()):
        masters = [inst.getMaster().getName() for inst in cells]
        for kind, prefix in KINDS:
            if not any(master.startswith(prefix) for master in masters):
                problems.append(f"group {index} has no {kind}")
        for inst in cells:
            if not inst.isPlaced():
                problems.append(f"{inst.getName()} is not placed")
            if inst.getMaster().getName().startswith("SDFH"):
                for pin in ("CLK", "SI"):
                    iterm = inst.findITerm(pin)
                    if iterm is None or not driven(iterm.getNet()):
                        problems.append(f"{inst.getName()} has no driven {pin}")
    if problems:
        fail(f"spares: {len(problems)} incomplete groups or loose flops, e.g. {problems[:3]}")
    else:
        passed(f"spares: {len(groups)} groups, each with scan flops on a clock and a chain, "
               f"NAND, NOR, AOI, AO22, inverters and a tie")


def lower_envelope(points, row_y):
    # Squared distance to each spare along a row is a parabola of the same curvature, so the
    # nearest spare follows the lower envelope of lines m * x + c after x^2 is taken out.
    hull = []
    for x, y, inst in points:
        slope = -2.0 * x
        offset = x * x + (row_y - y) ** 2
        if hull and hull[-1][0] == slope:
            if hull[-1][1] <= offset:
                continue
            hull.pop()
        while len(hull) >= 2:
            (m1, c1, _), (m2, c2, _) = hull[-2], hull[-1]
            if (offset - c1) * (m1 - m2) <= (c2 - c1) * (m1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, offset, (x, y, inst)))
    breaks = [(hull[k + 1][1] - hull[k][1]) / (hull[k][0] - hull[k + 1][0]) for k in range(len(hull) - 1)]
    return hull, breaks


def worst_site(block, points, dbu):
    rows = {}
    for row in block.getRows():
        site = row.getSite()
        box = row.getBBox()
        centre_y = (box.yMin() + site.getHeight() / 2) / dbu
        rows.setdefault(centre_y, []).append(row)
    if not rows:
        raise RuntimeError("the database has no rows")
    worst = (-1.0, None)
    sites = 0
    for centre_y, segments in rows.items():
        hull, breaks = lower_envelope(points, centre_y)
        for row in segments:
            box = row.getBBox()
            pitch = row.getSpacing() / dbu
            count = row.getSiteCount()
            first = (box.xMin() + row.getSite().getWidth() / 2) / dbu
            last = first + (count - 1) * pitch
            sites += count
            piece = bisect.bisect_left(breaks, first)
            while piece < len(hull):
                low = breaks[piece - 1] if piece > 0 else -math.inf
                high = breaks[piece] if piece < len(breaks) else math.inf
                if low > last:
                    break
                start = 0 if low <= first else math.ceil((low - first) / pitch - 1e-9)
                stop = count - 1 if high >= last else math.floor((high - first) / pitch + 1e-9)
                x, y, inst = hull[piece][2]
                if start <= stop:
                    for site_index in {start, stop}:
                        site_x = first + site_index * pitch
                        distance = math.hypot(site_x - x, centre_y - y)
                        if distance > worst[0]:
                            worst = (distance, (row.getName(), site_x, centre_y, inst.getName()))
                piece += 1
    return worst, sites


def main():
    odb_path = arguments(1, "scripts/check_spares.py DB")[0]
    block = read_block(odb_path)
    dbu = block.getDbUnitsPerMicron()
    print(f"checking {block.getName()} in {odb_path}")
    groups = spare_groups(block)
    if not groups:
        fail("spares: no spare cells (spare_<group>_<cell>) in the design")
        return
    check_groups(groups)

    # AREA
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not physical_only(master):
            cell_area += area_um2(master, dbu)
    spare_cells = [inst for cells in groups.values() for inst in cells]
    spare_area = sum(area_um2(inst.getMaster(), dbu) for inst in spare_cells)
    share = 100.0 * spare_area / cell_area
    note("cell area is every standard cell, spares included, without taps, fill and decap")
    text = (f"spares: {len(spare_cells)} cells, {spare_area:.1f} of {cell_area:.1f} um2 "
            f"({share:.2f}%), limit at least {AREA_LIMIT_PCT:.0f}%")
    if share < AREA_LIMIT_PCT:
        fail(text)
    else:
        passed(text)

    # REACH
    points = []
    for inst in spare_cells:
        box = inst.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu, inst))
    points.sort(key=lambda point: point[0])
    (distance, where), sites = worst_site(block, points, dbu)
    note("distance is straight-line, from a site's centre to the centre of the nearest spare cell")
    row_name, site_x, site_y, nearest = where
    text = (f"spares: worst of {sites} row sites is ({site_x:.3f}, {site_y:.3f}) um in {row_name}, "
            f"{distance:.2f} um from {nearest}, limit {REACH_UM:.0f} um")
    if distance > REACH_UM:
        fail(text)
    else:
        passed(text)


run(main)

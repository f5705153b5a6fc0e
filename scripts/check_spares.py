import re

import numpy as np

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


def group_cells(groups):
    # Cells of the complete groups, sorted by group and kind, with the start of each run.
    xs, ys, kind_starts, group_starts, names = [], [], [], [], []
    for index, cells in sorted(groups.items()):
        by_kind = []
        for _, prefix in KINDS:
            members = [inst for inst in cells if inst.getMaster().getName().startswith(prefix)]
            if not members:
                break
            by_kind.append(members)
        else:
            group_starts.append(len(kind_starts))
            names.append(index)
            for members in by_kind:
                kind_starts.append(len(xs))
                for inst in members:
                    box = inst.getBBox()
                    xs.append((box.xMin() + box.xMax()) / 2)
                    ys.append((box.yMin() + box.yMax()) / 2)
    return np.array(xs), np.array(ys), np.array(kind_starts), np.array(group_starts), names


def block_rows(block, dbu):
    rows = {}
    for row in block.getRows():
        site = row.getSite()
        box = row.getBBox()
        if row.getDirection() != "HORIZONTAL":
            raise RuntimeError(f"row {row.getName()} is not horizontal")
        centre_y = box.yMin() + site.getHeight() / 2
        first = box.xMin() + site.getWidth() / 2
        xs = first + row.getSpacing() * np.arange(row.getSiteCount())
        rows.setdefault(centre_y, []).append((row.getName(), xs))
    if not rows:
        raise RuntimeError("the database has no rows")
    return rows


# The distance from a site to a group is the Manhattan distance to its farthest kind, each kind
# counted at its nearest cell. A group farther than BAND in y cannot be nearest to a site that
# some group within BAND reaches inside BAND, so each row is first solved with the near groups.
def group_distance(site_x, site_y, xs, ys, kind_starts, group_starts):
    cells = np.abs(site_x[None, :] - xs[:, None]) + np.abs(site_y - ys)[:, None]
    kinds = np.minimum.reduceat(cells, kind_starts, axis=0)
    return np.maximum.reduceat(kinds, group_starts, axis=0)


def worst_site(block, groups, dbu):
    xs, ys, kind_starts, group_starts, names = group_cells(groups)
    if not names:
        raise RuntimeError("no complete spare group")
    band = 2 * REACH_UM * dbu
    group_of_kind = np.repeat(np.arange(len(group_starts)), np.diff(np.append(group_starts, len(kind_starts))))
    group_of_cell = group_of_kind[np.repeat(np.arange(len(kind_starts)), np.diff(np.append(kind_starts, len(xs))))]
    group_low = np.full(len(group_starts), np.inf)
    group_high = np.full(len(group_starts), -np.inf)
    np.minimum.at(group_low, group_of_cell, ys)
    np.maximum.at(group_high, group_of_cell, ys)
    worst = (-1.0, None)
    sites = 0
    for centre_y, segments in sorted(block_rows(block, dbu).items()):
        site_x = np.concatenate([x for _, x in segments])
        sites += len(site_x)
        gap = np.maximum(0, np.maximum(group_low - centre_y, centre_y - group_high))
        near = np.flatnonzero(gap <= band)
        nearest = np.full(len(site_x), np.inf)
        chosen = np.full(len(site_x), -1)
        for subset in (near, np.arange(len(group_starts))):
            if len(subset) == 0:
                continue
            open_sites = np.flatnonzero(nearest > band)
            if len(open_sites) == 0:
                break
            cell_mask = np.isin(group_of_cell, subset)
            kind_mask = np.isin(group_of_kind, subset)
            cell_index = np.flatnonzero(cell_mask)
            kind_index = np.flatnonzero(kind_mask)
            local_kind = np.searchsorted(cell_index, kind_starts[kind_index])
            local_group = np.searchsorted(kind_index, group_starts[subset])
            distance = group_distance(site_x[open_sites], centre_y, xs[cell_index], ys[cell_index],
                                      local_kind, local_group)
            best = distance.argmin(axis=0)
            nearest[open_sites] = distance[best, np.arange(len(open_sites))]
            chosen[open_sites] = subset[best]
        far = int(nearest.argmax())
        if nearest[far] / dbu > worst[0]:
            offset = 0
            for row_name, x in segments:
                if far < offset + len(x):
                    break
                offset += len(x)
            worst = (nearest[far] / dbu, (row_name, site_x[far] / dbu, centre_y / dbu, names[chosen[far]]))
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
    (distance, where), sites = worst_site(block, groups, dbu)
    note("distance is Manhattan, from a site's centre to the centre of the nearest cell of each "
         "kind in a complete group, the farthest kind counted")
    row_name, site_x, site_y, nearest = where
    text = (f"spares: worst of {sites} row sites is ({site_x:.3f}, {site_y:.3f}) um in {row_name}, "
            f"{distance:.2f} um from group {nearest}, limit {REACH_UM:.0f} um")
    if distance > REACH_UM:
        fail(text)
    else:
        passed(text)


if __name__ == "__main__":
    run(main)

import re

from layout_db import area_um2, arguments, fail, note, passed, physical_only, read_block, run

SLVT_LIMIT_PCT = 28.0
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    odb_path = arguments(1, "scripts/check_slvt.py DB")[0]
    block = read_block(odb_path)
    dbu = block.getDbUnitsPerMicron()
    print(f"checking {block.getName()} in {odb_path}")

    # COUNT BY THRESHOLD
    count = {}
    area = {}
    physical = {}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if physical_only(master):
            physical[master.getType()] = physical.get(master.getType(), 0) + 1
            continue
        match = THRESHOLD.search(master.getName())
        if not match:
            unknown.add(master.getName())
            continue
        threshold = NAMES[match[1]]
        count[threshold] = count.get(threshold, 0) + 1
        area[threshold] = area.get(threshold, 0.0) + area_um2(master, dbu)

    left_out = ", ".join(f"{number} {kind}" for kind, number in sorted(physical.items())) or "none"
    note(f"physical-only cells left out (taps, fill, decap): {left_out}")
    if unknown:
        fail(f"slvt: {len(unknown)} standard-cell masters of no known threshold, e.g. {sorted(unknown)[:3]}")
    cells = sum(count.values())
    if cells == 0:
        fail("slvt: no standard cells found")
        return
    total_area = sum(area.values())
    for threshold in sorted(count):
        print(f"  {threshold:5s} {count[threshold]:7d} cells {100.0 * count[threshold] / cells:6.2f}%"
              f"  {area[threshold]:10.1f} um2 {100.0 * area[threshold] / total_area:6.2f}%")

    # LIMIT ON CELLS
    share = 100.0 * count.get("SLVT", 0) / cells
    area_share = 100.0 * area.get("SLVT", 0.0) / total_area
    text = (f"slvt: {count.get('SLVT', 0)} of {cells} standard cells ({share:.2f}% by count, "
            f"{area_share:.2f}% by area), limit {SLVT_LIMIT_PCT:.0f}% of cells")
    if share > SLVT_LIMIT_PCT:
        fail(text)
    else:
        passed(text)


run(main)

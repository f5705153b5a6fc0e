# Writes a copy of a level's GDS with the logic cell nearest its centre moved four sites east.
import argparse
import os

import klayout.db as db

PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "VIA")

parser = argparse.ArgumentParser(prog="tests/faults/gds_moved_cell.py")
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--dx", type=float, default=0.216, help="um, four 0.054 um sites")
parser.add_argument("--dy", type=float, default=0.0)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
centre = top.bbox().center()

# Standard cells only, so that macros, partitions, vias and fill stay where they are.
candidates = []
for inst in top.each_inst():
    name = inst.cell.name
    if "_ASAP7_75t_" not in name or name.startswith(PHYSICAL) or inst.is_regular_array():
        continue
    offset = inst.trans.disp
    candidates.append((abs(offset.x - centre.x) + abs(offset.y - centre.y), offset.x, offset.y, inst))
if not candidates:
    raise SystemExit(f"{args.gds}: no standard cell instance in {top.name}")
_, x, y, inst = min(candidates, key=lambda item: item[:3])

move = db.DVector(args.dx, args.dy)
inst.transform(db.DTrans(move))
print(f"moved {inst.cell.name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by "
      f"({args.dx}, {args.dy}) um in {top.name}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)

# Writes a copy of a level with its spare groups moved onto a square grid of 30 um from the core's
# south-west corner. Every row site is then within about 22 um of a spare cell in a straight line,
# but up to about 30 um from a group in Manhattan distance, which the reach check must fail.
# Points on a macro or partition get no group.
import math
import re
import sys

import odb

PITCH_UM = 30.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

groups = {}
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_", inst.getName())
    if match:
        groups.setdefault(int(match[1]), []).append(inst)

pitch = PITCH_UM * dbu
columns = math.ceil(core.dx() / pitch)
lines = math.ceil(core.dy() / pitch)
blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
points = []
for i in range(columns):
    for j in range(lines):
        x, y = core.xMin() + (i + 0.5) * pitch, core.yMin() + (j + 0.5) * pitch
        if not any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in blocks):
            points.append((x, y))
if len(groups) < len(points):
    sys.exit(f"only {len(groups)} spare groups for {len(points)} grid points")

# GROUPS ONTO THE GRID
# Groups beyond one a point are stacked on the points in turn, so that the area stays.
ordered = [groups[index] for index in sorted(groups)]
for number, cells in enumerate(ordered):
    x, y = points[number % len(points)]
    length = sum(inst.getMaster().getWidth() for inst in cells)
    cursor = round(x - length / 2)
    for inst in cells:
        inst.setPlacementStatus("PLACED")
        inst.setLocation(cursor, round(y))
        cursor += inst.getMaster().getWidth()
print(f"{len(ordered)} spare groups on a grid of {columns} x {lines} points at {PITCH_UM:.0f} um")

odb.write_db(database, sys.argv[2])

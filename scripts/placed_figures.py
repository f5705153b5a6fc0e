# Prints cell count, standard-cell area, macro area and utilization of a placed database.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
cells = 0
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif master.getType() not in ("CORE_SPACER",):
        cells += 1
        cell_area += area
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
die = block.getDieArea()
print(f"{block.getName()} cells {cells} cell_area_um2 {cell_area:.1f} macro_area_um2 {macro_area:.1f} "
      f"die_um {die.dx() / dbu:.1f}x{die.dy() / dbu:.1f} utilization_pct {100 * (cell_area + macro_area) / core_area:.1f}")

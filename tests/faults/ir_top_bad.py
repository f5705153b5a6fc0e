import os
import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("usage: openroad -no_init -exit -python tests/faults/ir_top_bad.py TOP_DB OUT_DB")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# M5-M6 VIAS OVER THE UPPER HALF OF U_SLICE0
# The lower half keeps its connection, so the slice stays on the grid and the check has to
# measure the drop rather than stop at an open.
partition = block.findInst("u_slice0").getBBox()
middle = (partition.yMin() + partition.yMax()) // 2
removed = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in list(wire.getWires()):
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            if (via.getBottomLayer().getName(), via.getTopLayer().getName()) != ("M5", "M6"):
                continue
            x, y = box.getViaXY()
            if partition.xMin() <= x <= partition.xMax() and middle <= y <= partition.yMax():
                odb.dbSBox_destroy(box)
                removed += 1
if removed == 0:
    raise SystemExit("no M5-M6 vias found over u_slice0")
print(f"removed {removed} M5-M6 vias over the upper half of u_slice0")
os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
odb.write_db(database, sys.argv[2])

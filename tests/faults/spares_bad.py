# Writes a copy of a placed level without the spare groups of the south half of its core.
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
core = block.getCoreArea()
middle = (core.yMin() + core.yMax()) / 2

groups = {}
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_", inst.getName())
    if match:
        groups.setdefault(match[1], []).append(inst)

removed = 0
for cells in groups.values():
    if cells[0].getBBox().yMin() < middle:
        for inst in cells:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        removed += 1
print(f"{removed} of {len(groups)} spare groups removed")

odb.write_db(database, sys.argv[2])

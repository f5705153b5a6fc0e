"""Deliberate test bug: moves one logic cell of a B1 database by a site, for scripts/count_spares_used.py."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
cells = sorted((inst for inst in block.getInsts()
                if not inst.getName().startswith("spare_") and inst.getMaster().getType() == "CORE"
                and inst.getMaster().getName().startswith(("NAND", "NOR", "AND", "OR", "AO", "OA"))),
               key=lambda inst: inst.getName())
if not cells:
    sys.exit("b1_moved_cell: no logic cell to move")
inst = cells[0]
x, y = inst.getLocation()
site = inst.getMaster().getSite().getWidth()
inst.setLocation(x + site, y)
print(f"b1_moved_cell: {inst.getName()} moved by {site} database units")
odb.write_db(database, sys.argv[2])

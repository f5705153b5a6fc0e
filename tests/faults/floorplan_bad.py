# Writes a copy of a placed slice with one macro turned away from the spine and one chain cut.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

macro = block.findInst("u_bank0.u_ram")
macro.setPlacementStatus("PLACED")
macro.setOrient("R0")
macro.setPlacementStatus("FIRM")

# Cut the first chain after its first flop.
term = block.findBTerm("scan_in[0]")
for iterm in term.getNet().getITerms():
    if iterm.getMTerm().getName() == "SI":
        iterm.disconnect()
        break

odb.write_db(database, sys.argv[2])

# Writes a copy of a placed level with every other LVT logic cell swapped for its SLVT twin.
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# A partition reads LVT only, so the SLVT library is loaded from the kit where it is missing.
if not any(master.getName().endswith("_ASAP7_75t_SL") for library in database.getLibs()
           for master in library.getMasters()):
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
    odb.read_lef(database, lef)

swapped = 0
candidates = [inst for inst in block.getInsts()
              if inst.getMaster().getName().endswith("_ASAP7_75t_L") and not inst.isDoNotTouch()
              and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
for inst in candidates[::2]:
    twin = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"{swapped} of {len(candidates)} LVT cells swapped to SLVT")

odb.write_db(database, sys.argv[2])

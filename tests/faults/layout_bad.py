# Writes a copy of a placed level and of its floorplan metrics with a macro moved off the plan,
# a pin on the wrong edge, a signal wire above the routing limit, a supply pin on M4 and a
# starting utilization of 70%.
import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
level = block.getName()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# MACRO OFF THE PLAN
# A slice bank leaves the core's west edge and narrows the spine; at the top S0 moves west,
# which widens channel P1 past 12 um.
moves = {"acl_slice": ("u_bank0.u_ram", 2.16), "acl_top": ("u_slice0", -1.728)}
if level in moves:
    name, shift = moves[level]
    macro = block.findInst(name)
    x, y = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x + round(shift * dbu), y)
    macro.setPlacementStatus("FIRM")

# PIN ON THE WRONG EDGE
pin_name = "ring_in_valid" if level == "acl_top" else "cfg_sel"
term = block.findBTerm(pin_name)
old = term.getBPins()[0]
box = old.getBoxes()[0]
layer = box.getTechLayer()
x0, x1, height = box.xMin(), box.xMax(), box.yMax() - box.yMin()
odb.dbBPin_destroy(old)
pin = odb.dbBPin_create(term)
odb.dbBox_create(pin, layer, x0, die.yMin(), x1, die.yMin() + height)
pin.setPlacementStatus("PLACED")

# SIGNAL WIRE ABOVE THE LIMIT
high = tech.findLayer("M8" if level == "acl_top" else "M6")
net = term.getNet()
encoder = odb.dbWireEncoder()
if net.getWire() is None:
    encoder.begin(odb.dbWire_create(net))
else:
    encoder.append(net.getWire())
encoder.newPath(high, "ROUTED")
y = (die.yMin() + die.yMax()) // 2
encoder.addPoint(die.xMin() + 1000, y)
encoder.addPoint(die.xMin() + 3000, y)
encoder.end()

# SUPPLY PIN ON M4
m4 = tech.findLayer("M4")
if level == "acl_top":
    mterm = database.findMaster("acl_slice").findMTerm("VDD")
    odb.dbBox_create(odb.dbMPin_create(mterm), m4, 1000, 1000, 2000, 1200)
else:
    supply = odb.dbBPin_create(block.findBTerm("VDD"))
    odb.dbBox_create(supply, m4, die.xMin() + 1000, die.yMin() + 1000, die.xMin() + 2000, die.yMin() + 1200)
    supply.setPlacementStatus("FIRM")

odb.write_db(database, sys.argv[3])

# STARTING UTILIZATION
metrics = json.load(open(sys.argv[2]))
metrics["floorplan__design__instance__utilization"] = 0.70
with open(sys.argv[4], "w") as out:
    json.dump(metrics, out, indent=2)

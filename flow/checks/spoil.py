# Writes a copy of a placed database with one macro turned R90 and one west port moved east,
# which the layout checks must reject
#
# Usage: openroad -python -exit flow/checks/spoil.py IN.odb OUT.odb

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()

macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256")
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setPlacementStatus("FIRM")
print(f"turned {macro.getName()} to R90")

port = next(bterm for bterm in block.getBTerms() if bterm.getName() == "pl0_tvalid")
pin = port.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
y1, y2 = box.yMin(), box.yMax()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(port)
odb.dbBox.create(pin, layer, die.xMax() - width, y1, die.xMax(), y2)
pin.setPlacementStatus("FIRM")
print(f"moved {port.getName()} to the east edge")

odb.write_db(db, sys.argv[2])

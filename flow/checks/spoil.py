# Writes a copy of a placed database with one macro turned R90, one west port moved east and the
# scan inputs of two flops on different chains swapped, which the layout checks must reject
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

# scan inputs of a chain 1 flop and a chain 2 flop swapped
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
first = flops[len(flops) // 3]
first_net = first.findITerm("SI").getNet()
second = next(inst for inst in flops[len(flops) // 2:]
              if inst.findITerm("SI").getNet() is not None
              and abs(inst.getLocation()[1] - first.getLocation()[1]) > 60000)
second_net = second.findITerm("SI").getNet()
first.findITerm("SI").disconnect()
second.findITerm("SI").disconnect()
first.findITerm("SI").connect(second_net)
second.findITerm("SI").connect(first_net)
print(f"swapped the scan inputs of {first.getName()} and {second.getName()}")

odb.write_db(db, sys.argv[2])

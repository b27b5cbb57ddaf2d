# M6 to M8 via stacks and the supply connection check

import os
import sys

import odb
from openroad import Design, Tech

pnr_dir = os.environ["PNR_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(pnr_dir, "3_grid.odb"))
block = design.getBlock()
db_tech = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def layer(name):
    return db_tech.findLayer(name)


def array_via(name, bottom, cut, top, rule, rows, bottom_enclosure, top_enclosure):
    via = odb.dbVia.create(block, name)
    via.setViaGenerateRule(db_tech.findViaGenerateRule(rule))
    params = odb.dbViaParams()
    params.setBottomLayer(layer(bottom))
    params.setCutLayer(layer(cut))
    params.setTopLayer(layer(top))
    params.setXCutSize(um(0.032))
    params.setYCutSize(um(0.032))
    params.setXCutSpacing(um(0.046))
    params.setYCutSpacing(um(0.046))
    params.setNumCutRows(rows)
    params.setNumCutCols(1)
    params.setXBottomEnclosure(um(bottom_enclosure[0]))
    params.setYBottomEnclosure(um(bottom_enclosure[1]))
    params.setXTopEnclosure(um(top_enclosure[0]))
    params.setYTopEnclosure(um(top_enclosure[1]))
    via.setViaParams(params)
    return via


# One column of four cuts fits the 0.288 um M6 strap at the kit's 0.078 um cut pitch, and
# leaves an M7 landing of one track width. The stacks sit over the M5 straps, so they take
# the same two M7 tracks in every 5.4 um in each M8 row, and the other tracks stay free for
# the whole height of the block, the pass-through corridor included.
v6 = array_via("wpe_stack_v6", "M6", "V6", "M7", "M7_M6", 4, (0.011, 0.0), (0.0, 0.011))
v7 = array_via("wpe_stack_v7", "M7", "V7", "M8", "M8_M7", 4, (0.0, 0.0), (0.011, 0.0))

track_pitch = 0.064
track_offset = 0.016

stacks = 0
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    shapes = {"M5": [], "M6": [], "M8": []}
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in shapes:
                shapes[box.getTechLayer().getName()].append(box)
    swire = odb.dbSWire.create(net, "ROUTED")

    # a stack wherever an M6 strap runs under an M8 strap of its net, over each M5 strap
    for m6 in shapes["M6"]:
        above = [m8 for m8 in shapes["M8"] if m8.yMin() <= m6.yMin() and m6.yMax() <= m8.yMax()]
        if not above:
            continue
        low = max(m6.xMin(), above[0].xMin()) / dbu
        high = min(m6.xMax(), above[0].xMax()) / dbu
        y = (m6.yMin() + m6.yMax()) // 2
        for m5 in shapes["M5"]:
            if not (m5.yMin() <= y <= m5.yMax()):
                continue
            centre = (m5.xMin() + m5.xMax()) / 2 / dbu
            x = track_offset + round((centre - track_offset) / track_pitch) * track_pitch
            if not (low + 0.1 <= x <= high - 0.1):
                continue
            odb.dbSBox.create(swire, v6, um(x), y, "STRIPE")
            odb.dbSBox.create(swire, v7, um(x), y, "STRIPE")
            stacks += 1
print(f"M6 to M8 stacks: {stacks}")

# every supply pin on its net
loose = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
if loose:
    print(f"ERROR pdn: {len(loose)} supply pins unconnected, first {loose[:5]}")
    sys.exit(1)

design.writeDb(os.path.join(pnr_dir, "3_stacked.odb"))

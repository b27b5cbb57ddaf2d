# Supply sources where the top's Pad straps cross the M9 straps: power.sources and solver files

import argparse
import os
import sys

import odb

# The top runs one VDD and one VSS Pad strap every 50 um, 25 um apart, counted from the
# block's south edge. Each crossing with an M9 strap of the same net gets a V9 array.
PAD_PITCH = 50.0
PAD_FIRST = {"VDD": 17.75, "VSS": 42.75}

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--toml", action="store_true", help="print the [power.sources] table")
parser.add_argument("--vsrc", metavar="FOLDER", help="write NET.vsrc for analyze_power_grid")
parser.add_argument("--volts", type=float, default=0.7)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

points = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ERROR sources: no net {name} in {arguments.odb}")
    straps = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.add((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    rows = []
    y = PAD_FIRST[name]
    while y < die.yMax() / dbu:
        rows.append(y)
        y += PAD_PITCH
    found = {}
    for y in rows:
        for left, right, low, high in sorted(straps):
            if low <= y * dbu <= high:
                found[(left + right) / 2 / dbu, y] = (right - left) / dbu
    if not found:
        sys.exit(f"ERROR sources: no M9 strap of {name} under a Pad strap in {arguments.odb}")
    points[name] = [(x, y, width) for (x, y), width in found.items()]

# Pad straps south to north, eight points a line
if arguments.toml:
    print("[power.sources]")
    for name, found in points.items():
        print(f"{name} = [")
        for y in sorted({point[1] for point in found}):
            row = sorted(x for x, at, _ in found if at == y)
            for start in range(0, len(row), 8):
                print("    " + " ".join(f'["M9", {x:g}, {y:g}],' for x in row[start:start + 8]))
        print("]")

# one line a source: x, y and the side of its square in um, then the supply in volts
if arguments.vsrc:
    for name, found in points.items():
        with open(os.path.join(arguments.vsrc, f"{name}.vsrc"), "w") as stream:
            for x, y, width in found:
                stream.write(f"{x:g}, {y:g}, {width:g}, {arguments.volts if name == 'VDD' else 0:g}\n")
        print(f"{name}: {len(found)} sources", file=sys.stderr)

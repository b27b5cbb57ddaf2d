# Holds a placed wpe database and the flow settings to the floorplan and scan targets
#
# Usage: openroad -python -exit flow/checks/check_layout.py build/pnr/4_place.odb

import json
import os
import re
import sys

import odb

here = os.path.dirname(os.path.abspath(__file__))
flow = os.path.dirname(here)

FLOORPLAN_UTILIZATION = (0.49, 0.51)
PLACED_UTILIZATION_MAX = 0.60
MACRO_ORIENTS = ("R0", "MY")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_ONLY_LAYERS = ("M8", "M9")
SCAN_CHAINS = 8
RING_CHAIN = 7

results = []


def report(name, ok, detail):
    results.append((name, ok))
    word = {True: "PASS", False: "FAIL", None: "NOT RUN"}[ok]
    print(f"{word} {name}: {detail}")


def prop(block, name):
    found = odb.dbDoubleProperty.find(block, name)
    return None if found is None else found.getValue()


database = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_area = core.dx() * core.dy() / dbu / dbu

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
halo = prop(block, "wpe_halo")

# outline, height 1.3 times the width
ratio = die.dy() / die.dx()
report("outline", abs(ratio - 1.3) <= 0.005,
       f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, height {ratio:.4f} times the width (1.3)")

# utilization at the floorplan, synthesized area against the frozen core
try:
    with open(os.path.join(os.path.dirname(database), "2_floorplan.json")) as handle:
        floorplan = json.load(handle)
    synthesized = floorplan["cell_area_um2"] + floorplan["macro_area_um2"]
    value = synthesized / core_area
    report("floorplan utilization", FLOORPLAN_UTILIZATION[0] <= value <= FLOORPLAN_UTILIZATION[1],
           f"{value:.3f} of a {core_area:.0f} um2 core from {synthesized:.0f} um2 synthesized "
           f"(target {FLOORPLAN_UTILIZATION[0]:.2f} to {FLOORPLAN_UTILIZATION[1]:.2f})")
except (OSError, KeyError, ValueError) as error:
    report("floorplan utilization", False, f"cannot read the floorplan figures: {error}")

# utilization after placement, cells, taps and macros
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
value = placed_area / core_area
report("placed utilization", value <= PLACED_UTILIZATION_MAX,
       f"{value:.3f} (at most {PLACED_UTILIZATION_MAX:.2f}, room for the clock tree and hold repair)")

unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
report("all cells placed", not unplaced, f"{len(unplaced)} unplaced, first {unplaced[:3]}")

# macros
count = len(macros)
report("macro count", count == 14, f"{count} macros (14 expected)")
wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in MACRO_ORIENTS]
report("macro orientation", not wrong, f"{len(wrong)} not R0 or MY {wrong[:3]}")
loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
report("macros fixed", not loose, f"{len(loose)} movable {loose[:3]}")

# staging tiles face their channel: the west SRAM mirrored, the east one not, side by side
staging = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"),
                 key=lambda inst: (-inst.getLocation()[1], inst.getLocation()[0]))
faults = []
for west, east in zip(staging[0::2], staging[1::2]):
    if west.getOrient() != "MY" or east.getOrient() != "R0" or west.getLocation()[1] != east.getLocation()[1]:
        faults.append(f"{west.getName()} {west.getOrient()} / {east.getName()} {east.getOrient()}")
report("plane tiles", len(staging) == 8 and not faults, f"{len(staging)} staging SRAMs, {len(faults)} pairs not facing")

# keep-outs: no cell within the halo of a macro, and the pin room in front of each pin edge
if halo is None:
    report("keep-outs", False, "the floorplan recorded no halo")
else:
    margin = int(round(halo * dbu))
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                intruders.append(f"{inst.getName()} in {name}")
                break
    report("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo of {halo} um {intruders[:3]}")
soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
report("pin room", len(soft) >= len(macros), f"{len(soft)} soft blockages for {len(macros)} macros")

# pin sides against the pin order file
order_path = os.path.join(flow, "pins", "wpe.pins")
order = {}
with open(order_path) as handle:
    for line in handle:
        fields = line.split("#", 1)[0].split()
        if len(fields) == 4:
            order[fields[3]] = fields
edges = {"west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax(),
         "north": lambda box: box.yMax() == die.yMax(), "south": lambda box: box.yMin() == die.yMin()}
faults = []
location = {}
supply_pins = []
for bterm in block.getBTerms():
    name = bterm.getName().replace("\\", "")
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply_pins += [box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()]
        continue
    if name not in order:
        faults.append(f"{name} not in the pin order")
        continue
    side, span, layer_name, _ = order[name]
    pins = bterm.getBPins()
    if len(pins) != 1 or not pins[0].getBoxes():
        faults.append(f"{name} has {len(pins)} pins")
        continue
    box = pins[0].getBoxes()[0]
    if not edges[side](box):
        faults.append(f"{name} not on the {side} edge")
    if box.getTechLayer().getName() != layer_name:
        faults.append(f"{name} on {box.getTechLayer().getName()}, not {layer_name}")
    location[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
missing = sorted(set(order) - {bterm.getName().replace("\\", "") for bterm in block.getBTerms()})
faults += [f"{name} missing from the design" for name in missing]
report("pin sides", not faults, f"{len(location)} ports checked, {len(faults)} faults {faults[:3]}")
report("supply pins", supply_pins and set(supply_pins) == {"M9"},
       f"{len(supply_pins)} supply pin shapes on {sorted(set(supply_pins))} (M9 only)")

straight = [i for i in range(576) if location.get(f"pt_in[{i}]", (0,))[0] != location.get(f"pt_out[{i}]", (1,))[0]]
report("pass-through pins", not straight, f"{576 - len(straight)} of 576 bits with pt_in and pt_out at one x")

# routing layers in the flow settings and in the database
place_script = open(os.path.join(flow, "place", "place.tcl")).read()
match = re.search(r"set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)", place_script)
if match is None:
    report("routing layers", False, "flow/place/place.tcl sets no signal and clock layers")
else:
    used = list(match.groups())
    report("routing layers", all(name in SIGNAL_LAYERS for name in used),
           f"signals {used[0]} to {used[1]}, clock {used[2]} to {used[3]} (signals M2 to M7)")

bad_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getName() not in SIGNAL_LAYERS]
report("signal pin layers", not bad_pins, f"{len(bad_pins)} signal pins off M2 to M7 {bad_pins[:3]}")

signal_wires = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    for shape in wire.getShapes():
        if not shape.isVia() and shape.getTechLayer().getName() in SUPPLY_ONLY_LAYERS:
            signal_wires += 1
report("M8 and M9 for supplies", signal_wires == 0, f"{signal_wires} signal wire shapes on M8 or M9")

# M7 carries no supply strap, and the via stacks leave the corridor enough free M7 tracks
# for the 576 pass-through bits with a quarter to spare
x0 = prop(block, "wpe_corridor_x0")
x1 = prop(block, "wpe_corridor_x1")
m7 = db.getTech().findLayer("M7")
pitch = m7.getPitch()
offset = 16
straps = 0
blocked = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                straps += box.getTechLayer().getName() == "M7"
                continue
            via = box.getBlockVia() or box.getTechVia()
            if "M7" not in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                continue
            first = -(-(box.xMin() - offset) // pitch)
            last = (box.xMax() - offset) // pitch
            blocked.update(range(first, last + 1))
if x0 is None:
    report("M7 corridor", False, "the floorplan recorded no corridor")
else:
    tracks = range(-(-(int(x0 * dbu) - offset) // pitch), (int(x1 * dbu) - offset) // pitch + 1)
    free = sum(1 for track in tracks if track not in blocked)
    report("M7 corridor", straps == 0 and free >= 1.25 * 576,
           f"{straps} M7 supply wires, {free} of {len(tracks)} M7 tracks free of via stacks in the "
           f"corridor x {x0:.1f} to {x1:.1f} um (at least {int(1.25 * 576)})")

supply_layers = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                supply_layers[box.getTechLayer().getName()] = supply_layers.get(box.getTechLayer().getName(), 0) + 1
report("supply straps on M8 and M9", all(supply_layers.get(name, 0) > 0 for name in SUPPLY_ONLY_LAYERS),
       f"supply wires per layer {dict(sorted(supply_layers.items()))}")

# scan chains
# Each chain is traced backward from scan_out, because hold buffers on an SI branch make the
# forward trace from scan_in ambiguous.
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def pin_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm else None


def driver(net):
    # driving instance pin, or the input port, of a net
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName().replace("\\", ""), None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst(), iterm.getMTerm().getName()
    return None, None


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_scan_flop(master):
    return master.startswith("SDF")


clock_memo = {}


def clock_source(net):
    # clock port behind a net through buffers, inverters and clock gates, and its inversions
    key = net.getName() if net else None
    if key in clock_memo:
        return clock_memo[key]
    found, inversions = None, 0
    for _ in range(200):
        if net is None:
            break
        inst, pin = driver(net)
        if isinstance(inst, str) or inst is None:
            found = inst
            break
        master = inst.getMaster().getName()
        if is_buffer(master):
            net = pin_net(inst, "A")
        elif is_inverter(master):
            net = pin_net(inst, "A")
            inversions += 1
        elif master.startswith("ICG"):
            net = pin_net(inst, "CLK")
        else:
            found = f"{master} {inst.getName()}"
            break
    clock_memo[key] = (found, inversions)
    return found, inversions


ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
scan_flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster().getName())}
scan_in = [ports.get(f"scan_in[{k}]") for k in range(SCAN_CHAINS)]
stitched = any(term is not None and term.getNet() is not None and loads(term.getNet()) for term in scan_in)
if not stitched:
    report("scan chains", False, "scan_in drives nothing, so the chains are not stitched")
else:
    faults = []
    lengths = []
    owner = {}
    for k in range(SCAN_CHAINS):
        expected = "clk_ring" if k == RING_CHAIN else "clk_core"
        term = ports.get(f"scan_out[{k}]")
        net = term.getNet() if term else None
        chain = []
        visited = set()
        while True:
            if net is None:
                faults.append(f"chain {k} has an open net after {len(chain)} flops")
                break
            if net.getName() in visited:
                faults.append(f"chain {k} loops at net {net.getName()}")
                break
            visited.add(net.getName())
            inst, pin = driver(net)
            if isinstance(inst, str):
                if inst != f"scan_in[{k}]":
                    faults.append(f"chain {k} starts at {inst}")
                break
            if inst is None:
                faults.append(f"chain {k} net {net.getName()} has no driver")
                break
            master = inst.getMaster().getName()
            if is_buffer(master) or is_inverter(master):
                net = pin_net(inst, "A")
            elif is_scan_flop(master) and pin in ("Q", "QN"):
                if inst.getName() in owner:
                    faults.append(f"chain {k} runs into chain {owner[inst.getName()]} at {inst.getName()}")
                    break
                owner[inst.getName()] = k
                chain.append(inst)
                net = pin_net(inst, "SI")
            else:
                faults.append(f"chain {k} net {net.getName()} is driven by {master} {inst.getName()}")
                break
        lengths.append(len(chain))
        wrong = []
        for inst in chain:
            clock, inversions = clock_source(pin_net(inst, "CLK"))
            if clock != expected or inversions % 2:
                wrong.append(f"{inst.getName()} on {clock}{' inverted' if inversions % 2 else ''}")
        if wrong:
            faults.append(f"chain {k} has {len(wrong)} flops off {expected}, first {wrong[:2]}")
        if chain and "sync_stage1" in chain[0].getName():
            faults.append(f"chain {k} ends on {chain[0].getName()}")
    loose = sorted(scan_flops - set(owner))
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[:2]}")
    report("scan chains", not faults,
           f"{SCAN_CHAINS} chains of {lengths} flops, {len(owner)} of {len(scan_flops)} scan flops on chains, "
           f"{len(faults)} faults {faults[:3]}")

passed = sum(1 for _, ok in results if ok is True)
failed = sum(1 for _, ok in results if ok is False)
skipped = sum(1 for _, ok in results if ok is None)
print(f"{passed} passed, {failed} failed, {skipped} not run")
sys.exit(1 if failed else 0)

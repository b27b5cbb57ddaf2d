# Macro placement by query, following the data flow: plane tiles west, context centre, coverage and completion east

import re

import odb

# Grid for macro origins: x on 8 sites (0.432 um, also a whole number of M5 tracks),
# y on 8 rows (2.16 um), so that the left-edge M4 pins land on M4 tracks.
X_GRID = 0.432
Y_GRID = 2.16

STAGING = "fakeram7_64x256"
CONTEXT = "fakeram_256x128"
COVERAGE = "fakeregfile_64x64"
COMPLETION = "fakeram_256x64"

WEST_STRIP = 16.0
EAST_STRIP = 16.0
CHANNEL = 25.0
CONTEXT_GAP = 10.0
EAST_GAP = 6.0
BAND = 8.0
MID_BAND = 22.0
CORRIDOR = 60.0
HALO = 2.0
PIN_ROOM = 5.0


class FloorplanError(Exception):
    pass


def snap(value, grid):
    return round(value / grid) * grid


def plain_name(inst):
    return inst.getName().replace("\\", "")


def instances_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=plain_name)


def index_after(name, word):
    match = re.search(word + r"\D*?(\d+)", name)
    return int(match.group(1)) if match else None


def staging_key(inst):
    name = plain_name(inst)
    plane = index_after(name, "plane")
    if plane is None:
        raise FloorplanError(f"staging SRAM {name} has no plane index in its path")
    rest = name[re.search(r"plane\D*?\d+", name).end():]
    if "even" in rest:
        bank = 0
    elif "odd" in rest:
        bank = 1
    else:
        digits = re.search(r"(\d+)", rest)
        if digits is None:
            raise FloorplanError(f"staging SRAM {name} has no bank index in its path")
        bank = int(digits.group(1))
    return plane, bank


def coverage_key(inst):
    name = plain_name(inst)
    bank = index_after(name, "coverage")
    if bank is None:
        digits = re.search(r"(\d+)", name)
        bank = int(digits.group(1)) if digits else None
    if bank is None:
        raise FloorplanError(f"coverage regfile {name} has no bank index in its path")
    return bank


def size_um(inst):
    master = inst.getMaster()
    dbu = inst.getBlock().getDbUnitsPerMicron()
    return master.getWidth() / dbu, master.getHeight() / dbu


def put(inst, x, y, orient):
    block = inst.getBlock()
    dbu = block.getDbUnitsPerMicron()
    inst.setOrient(orient)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("FIRM")


def set_property(block, name, value):
    prop = odb.dbDoubleProperty.find(block, name)
    if prop is None:
        odb.dbDoubleProperty.create(block, name, float(value))
    else:
        prop.setValue(float(value))


def place(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0 = core.xMin() / dbu
    y0 = core.yMin() / dbu
    width = core.dx() / dbu
    height = core.dy() / dbu

    staging = instances_of(block, STAGING)
    context = instances_of(block, CONTEXT)
    coverage = instances_of(block, COVERAGE)
    completion = instances_of(block, COMPLETION)
    counts = (len(staging), len(context), len(coverage), len(completion))
    if counts != (8, 1, 4, 1):
        raise FloorplanError(f"expected 8, 1, 4 and 1 macros of {STAGING}, {CONTEXT}, "
                             f"{COVERAGE} and {COMPLETION}, found {counts}")

    tiles = {}
    for inst in staging:
        key = staging_key(inst)
        if key in tiles or key[0] not in range(4) or key[1] not in range(2):
            raise FloorplanError(f"staging SRAM {plain_name(inst)} maps to plane {key[0]} "
                                 f"bank {key[1]}, which is out of range or taken")
        tiles[key] = inst

    banks = {}
    for inst in coverage:
        bank = coverage_key(inst)
        if bank in banks or bank not in range(4):
            raise FloorplanError(f"coverage regfile {plain_name(inst)} maps to bank {bank}")
        banks[bank] = inst

    sram_width, sram_height = size_um(staging[0])
    context_width, context_height = size_um(context[0])
    completion_width, completion_height = size_um(completion[0])
    _, coverage_height = size_um(coverage[0])

    # width budget
    west_band = WEST_STRIP + 2 * sram_width + CHANNEL
    centre_end = west_band + CONTEXT_GAP + context_width + HALO
    east_start = width - EAST_STRIP - EAST_GAP - completion_width
    if east_start - centre_end < 2 * HALO:
        raise FloorplanError(f"core {width:.1f} um wide leaves no east region "
                             f"({centre_end:.1f} um used by the west band and centre column)")

    # plane tile slots, north to south, with the port row for ctx_ and ring_ between tiles 1 and 2
    slot = (height - 2 * BAND - MID_BAND) / 4
    if slot < sram_height + 2 * HALO:
        raise FloorplanError(f"core {height:.1f} um high gives plane slots of {slot:.1f} um, "
                             f"below the {sram_height + 2 * HALO:.1f} um of a tile")
    for plane in range(4):
        top = height - BAND - plane * slot - (MID_BAND if plane >= 2 else 0)
        bottom = top - slot
        set_property(block, f"wpe_slot{plane}_y0", y0 + bottom)
        set_property(block, f"wpe_slot{plane}_y1", y0 + top)
        y = snap(y0 + bottom + (slot - sram_height) / 2, Y_GRID)
        west_x = snap(x0 + WEST_STRIP, X_GRID)
        east_x = snap(west_x + sram_width + CHANNEL, X_GRID)
        # both SRAMs of a tile face the channel between them (pins are on the left edge)
        put(tiles[(plane, 0)], west_x, y, "MY")
        put(tiles[(plane, 1)], east_x, y, "R0")

    mid_y1 = y0 + height - BAND - 2 * slot
    set_property(block, "wpe_mid_y0", mid_y1 - MID_BAND)
    set_property(block, "wpe_mid_y1", mid_y1)

    # context SRAM at mid-height, pins facing the plane band
    east_sram_x = tiles[(0, 1)].getLocation()[0] / dbu
    context_x = snap(east_sram_x + sram_width + CONTEXT_GAP, X_GRID)
    context_y = snap(y0 + (height - context_height) / 2, Y_GRID)
    put(context[0], context_x, context_y, "R0")

    # completion SRAM beside cmpl_, coverage banks 0 and 1 above it, 2 and 3 below
    east_x = snap(x0 + east_start, X_GRID)
    completion_y = snap(y0 + (height - completion_height) / 2, Y_GRID)
    put(completion[0], east_x, completion_y, "R0")
    step = coverage_height + 2 * HALO + EAST_GAP
    above = completion_y + completion_height + 2 * HALO + EAST_GAP
    below = completion_y - 2 * HALO - EAST_GAP - coverage_height
    put(banks[1], east_x, snap(above, Y_GRID), "R0")
    put(banks[0], east_x, snap(above + step, Y_GRID), "R0")
    put(banks[2], east_x, snap(below, Y_GRID), "R0")
    put(banks[3], east_x, snap(below - step, Y_GRID), "R0")

    # pass-through corridor over the east staging SRAMs and the centre column
    set_property(block, "wpe_corridor_x0", east_sram_x)
    set_property(block, "wpe_corridor_x1", east_sram_x + CORRIDOR)
    set_property(block, "wpe_halo", HALO)

    placed = staging + context + coverage + completion
    check_legal(block, placed)
    return placed


def reserve_pin_room(block, placed):
    # Every SRAM input needs up to five hold buffers at the fast corner. A soft blockage in
    # front of each pin edge keeps global placement out and lets buffers in later. It must
    # follow tapcell, which cuts the rows under any blockage.
    dbu = block.getDbUnitsPerMicron()
    for inst in placed:
        box = inst.getBBox()
        if inst.getOrient() == "R0":
            x1 = box.xMin() - int((HALO + PIN_ROOM) * dbu)
            x2 = box.xMin() - int(HALO * dbu)
        else:
            x1 = box.xMax() + int(HALO * dbu)
            x2 = box.xMax() + int((HALO + PIN_ROOM) * dbu)
        blockage = odb.dbBlockage.create(block, x1, box.yMin(), x2, box.yMax())
        blockage.setSoft()


def check_legal(block, placed):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    boxes = []
    for inst in placed:
        box = inst.getBBox()
        name = plain_name(inst)
        if inst.getOrient() not in ("R0", "MY"):
            raise FloorplanError(f"{name} has orientation {inst.getOrient()}")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            raise FloorplanError(f"{name} lies outside the core")
        if box.xMin() % int(round(X_GRID * dbu)) or box.yMin() % int(round(Y_GRID * dbu)):
            raise FloorplanError(f"{name} is off the macro grid at {box.xMin()}, {box.yMin()}")
        for other_name, other in boxes:
            if (box.xMin() < other.xMax() + 2 * HALO * dbu and other.xMin() < box.xMax() + 2 * HALO * dbu
                    and box.yMin() < other.yMax() + 2 * HALO * dbu and other.yMin() < box.yMax() + 2 * HALO * dbu):
                raise FloorplanError(f"{name} and {other_name} overlap or share a halo")
        boxes.append((name, box))

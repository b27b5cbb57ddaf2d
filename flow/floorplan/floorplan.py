# Floorplan stage: frozen outline, macros, rows, taps and pins

import json
import os
import sys
import time

from openroad import Design, Tech

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "pins"))
import macros
import place_pins

start = time.time()
platform = os.environ["PLATFORM_DIR"]
netlist = os.environ["NETLIST"]
pin_order = os.environ["PIN_ORDER"]
out_dir = os.environ["PNR_DIR"]
threads = int(os.environ.get("THREADS", "8"))

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavour in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
for macro in (macros.STAGING, macros.CONTEXT, macros.COVERAGE, macros.COMPLETION):
    tech.readLef(f"{platform}/lef/{macro}.lef")

design = Design(tech)
design.evalTclString(f"set_thread_count {threads}")
design.readVerilog(netlist)
design.link("wpe")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# synthesized area
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

# The outline was fixed at RTL freeze from 35,888 um2 synthesized at 50% utilization, with the
# die 1.3 times as high as wide. It stays put when synthesis changes the area, so only the
# utilization moves. The die margin is one macro grid step, so rows and macro origins share
# the die's grid.
margin = macros.Y_GRID
core_width = 234.468
core_height = 306.18
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

try:
    placed = macros.place(block)
except macros.FloorplanError as error:
    print(f"ERROR floorplan: {error}")
    sys.exit(1)

# Rows stop 2 um short of every macro, which is its keep-out.
design.evalTclString(
    "tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {macros.HALO} -halo_width_y {macros.HALO}")
macros.reserve_pin_room(block, placed)

try:
    place_pins.apply(design, block, pin_order)
except place_pins.PinError as error:
    print(f"ERROR pins: {error}")
    sys.exit(1)

figures = {
    "cell_area_um2": round(cell_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "core_width_um": round(core_width, 3),
    "core_height_um": round(core_height, 3),
    "die_width_um": round(die_width, 3),
    "die_height_um": round(die_height, 3),
    "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
    "macros": {macros.plain_name(inst): [inst.getOrient(), inst.getLocation()[0] / dbu, inst.getLocation()[1] / dbu]
               for inst in placed},
    "seconds": round(time.time() - start, 1),
}
with open(os.path.join(out_dir, "2_floorplan.json"), "w") as handle:
    json.dump(figures, handle, indent=1)
print(f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
      f"utilization {figures['utilization']:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

design.writeDb(os.path.join(out_dir, "2_floorplan.odb"))

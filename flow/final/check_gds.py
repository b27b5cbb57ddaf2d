#!/usr/bin/env python3
"""Holds a streamed GDS to the database it came from: every via, every instance, no empty cell but the SRAMs, a clean log."""

import argparse
import json
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--figures", required=True, help="the final stage's JSON with its via and instance counts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--log", required=True, help="the stream's log")
    args = parser.parse_args()

    with open(args.figures) as handle:
        figures = json.load(handle)
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"GDS FAIL: {args.gds} has no cell {args.top}")
    top = layout.cell(args.top)

    # placements in the top cell, arrays counted by their members
    vias, instances = 0, 0
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        if instance.cell.name.startswith("VIA_"):
            vias += count
        else:
            instances += count

    # cells without layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != args.top)
    unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]

    # KLayout's DEF reader warns and goes on where it cannot resolve a via or a macro. The DEF's
    # database unit differs from the kit's GDS unit on every run, and that warning alone is expected.
    with open(args.log) as handle:
        warnings = [line.strip() for line in handle if re.match(r"\s*(Warning|ERROR|\[ERROR\])", line)]
    warnings = [line for line in warnings if not line.startswith("Warning: DEF UNITS does not match reader DBU")]

    expected_vias = figures["wire_vias"] + figures["grid_vias"]
    print(f"gds {args.gds}")
    print(f"vias {vias} (database {expected_vias}: {figures['wire_vias']} on signal wires, {figures['grid_vias']} on the grid)")
    print(f"instances {instances} (database {figures['instances']})")
    print(f"cells without layout: {', '.join(empty) if empty else 'none'}")
    print(f"stream warnings and errors {len(warnings)}")
    for line in warnings[:10]:
        print(f"  {line}")

    failures = []
    if vias != expected_vias:
        failures.append(f"{vias} vias in the GDS against {expected_vias} in the database")
    if instances != figures["instances"]:
        failures.append(f"{instances} instances in the GDS against {figures['instances']} in the database")
    if warnings:
        failures.append(f"{len(warnings)} warnings or errors in {args.log}")
    if unexpected:
        failures.append(f"cells without layout: {', '.join(unexpected[:10])}")
    for failure in failures:
        print(f"GDS FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("GDS PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cells, flops and area of each unit instance under the top, from Yosys's hierarchical stat -json."""

import argparse
import json
import re
import sys
from pathlib import Path

UNITS = [
    ("wpe_plane", "plane ingress"),
    ("wpe_staging", "plane ingress"),
    ("wpe_context", "context"),
    ("wpe_crossbar", "crossbar"),
    ("wpe_write_master", "write masters"),
    ("wpe_ack_tracker", "ack trackers"),
    ("wpe_coverage", "coverage"),
    ("wpe_completion", "completion"),
    ("wpe_fence", "fence"),
    ("wpe_ring", "ring and registers"),
    ("wpe_regs", "ring and registers"),
    ("wpe_cdc", "ring and registers"),
    ("wpe_passthrough", "pass-through"),
    ("wpe_reset", "resets"),
    ("wpe_sync", "resets"),
]
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")


def unit_of(module):
    base = module.lstrip("\\").split("$")[0]
    for prefix, unit in UNITS:
        if base.startswith(prefix):
            return unit
    return base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", required=True, type=Path, help="list of memory macro masters")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.stat.read_text()
    start = text.find("\n{")
    if start < 0:
        sys.exit(f"{args.stat}: no JSON found")
    modules = {name.lstrip("\\"): data for name, data in json.loads(text[start + 1:])["modules"].items()}
    macro_masters = {line.strip() for line in args.macros.read_text().splitlines() if line.strip() and not line.startswith("#")}
    if args.top not in modules:
        sys.exit(f"{args.stat}: no module {args.top}")

    totals = {}

    def count(module):
        if module in totals:
            return totals[module]
        figures = {"cells": 0, "flops": 0, "gates": 0, "macros": 0}
        for cell, number in modules[module].get("num_cells_by_type", {}).items():
            cell = cell.lstrip("\\")
            if cell in modules:
                below = count(cell)
                for key in figures:
                    figures[key] += number * below[key]
            elif cell in macro_masters:
                figures["macros"] += number
            else:
                figures["cells"] += number
                figures["flops"] += number if FLOP.match(cell) else 0
                figures["gates"] += number if GATE.match(cell) else 0
        figures["area"] = modules[module].get("area", 0.0)
        totals[module] = figures
        return figures

    # top-level instances, by unit
    rows = {}
    glue = {"cells": 0, "flops": 0, "gates": 0, "macros": 0}
    for cell, number in modules[args.top].get("num_cells_by_type", {}).items():
        cell = cell.lstrip("\\")
        if cell in modules:
            figures = count(cell)
            instance = cell.split("$", 1)[1].removeprefix(args.top + ".") if "$" in cell else cell
            row = rows.setdefault((unit_of(cell), instance), {"instances": 0, "cells": 0, "flops": 0, "gates": 0, "macros": 0, "area": 0.0})
            row["instances"] += number
            for key in ("cells", "flops", "gates", "macros", "area"):
                row[key] += number * figures[key]
        else:
            glue["cells"] += number
            glue["flops"] += number if FLOP.match(cell) else 0
    whole = count(args.top)

    lines = [f"{'unit':<22}{'instance':<22}{'copies':>7}{'cells':>10}{'flops':>10}{'clock gates':>13}{'macros':>8}{'area um2':>12}"]
    for (unit, instance), row in sorted(rows.items()):
        lines.append(f"{unit:<22}{instance:<22}{row['instances']:>7}{row['cells']:>10}{row['flops']:>10}{row['gates']:>13}{row['macros']:>8}{row['area']:>12.1f}")
    lines.append(f"{'top-level glue':<22}{'':<22}{'':>7}{glue['cells']:>10}{glue['flops']:>10}{'':>13}{'':>8}{'':>12}")
    lines.append(f"{'total':<22}{'':<22}{'':>7}{whole['cells']:>10}{whole['flops']:>10}{whole['gates']:>13}{whole['macros']:>8}{whole['area']:>12.1f}")
    note = ("Counts are taken after mapping with the hierarchy kept and before flattening, scan replacement, "
            "tie cells and port buffers. Area includes the macros.")
    args.out.write_text("\n".join(lines) + "\n\n" + note + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

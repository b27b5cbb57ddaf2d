#!/usr/bin/env python3
"""Instances outside the approved cell list, and the SLVT share of standard-cell instances, in a netlist or an odb."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def read_list(path):
    return {line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},.;:#=?'`]|\S", text)


def verilog_instances(path):
    """{module: [(master, instance)]} of a structural netlist; any statement that is not understood stops the check."""
    modules, current, statement = {}, None, []
    for token in tokens(path.read_text()):
        if current is None:
            if token == "module":
                statement = ["module"]
                current = ""
            continue
        if current == "" and statement and statement[0] == "module":
            statement.append(token)
            if token == ";":
                current = statement[1].lstrip("\\")
                modules[current] = []
                statement = []
            continue
        if token == "endmodule":
            if statement:
                sys.exit(f"{path}: unparsed statement in {current}: {' '.join(statement)[:120]}")
            current = None
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head in DECLARATIONS:
            pass
        elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", head):
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth, index = 0, 1
                while index < len(rest):
                    depth += {"(": 1, ")": -1}.get(rest[index], 0)
                    index += 1
                    if depth == 0:
                        break
                rest = rest[index:]
            if len(rest) < 3 or rest[1] != "(" or rest[-2] != ")":
                sys.exit(f"{path}: unparsed statement in {current}: {' '.join(statement)[:120]}")
            modules[current].append((head.lstrip("\\"), rest[0]))
        else:
            sys.exit(f"{path}: unparsed statement in {current}: {' '.join(statement)[:120]}")
        statement = []
    if current is not None:
        sys.exit(f"{path}: module {current} has no endmodule")
    if not modules:
        sys.exit(f"{path}: no module found")
    return modules


def flat_masters(modules, top):
    """Leaf masters of every instance below top, with hierarchical modules expanded."""
    leaves = []

    def walk(module, depth):
        if depth > 64:
            sys.exit(f"hierarchy too deep below {top}")
        for master, _ in modules[module]:
            if master in modules:
                walk(master, depth + 1)
            else:
                leaves.append(master)

    walk(top, 0)
    return leaves


def odb_masters(path):
    script = (
        "import odb, sys\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {str(path)!r})\n"
        "block = db.getChip().getBlock()\n"
        "for inst in block.getInsts():\n"
        "    print('MASTER', inst.getMaster().getName())\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", handle.name], capture_output=True, text=True)
    Path(handle.name).unlink()
    masters = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not masters:
        sys.exit(f"{path}: openroad could not list the instances\n{result.stderr[-2000:]}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="structural Verilog or .odb")
    parser.add_argument("--cells", required=True, type=Path, help="folder of the built cell list")
    parser.add_argument("--top", help="top module of a Verilog netlist (default: the one that nothing instantiates)")
    parser.add_argument("--slvt-max", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", type=int, help="number of memory macros expected")
    args = parser.parse_args()

    approved = read_list(args.cells / "approved.txt")
    physical = read_list(args.cells / "physical.txt")
    macro_masters = read_list(args.cells / "macros.txt")
    if not args.design.exists():
        sys.exit(f"{args.design} does not exist")

    # leaf instances
    if args.design.suffix == ".odb":
        masters = odb_masters(args.design)
    else:
        modules = verilog_instances(args.design)
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [args.top] if args.top else [name for name in modules if name not in used]
        if len(tops) != 1 or tops[0] not in modules:
            sys.exit(f"{args.design}: cannot tell the top module among {sorted(modules)[:10]}")
        masters = flat_masters(modules, tops[0])

    # classify
    macros, banned, standard, slvt = {}, {}, 0, 0
    for master in masters:
        if master in macro_masters:
            macros[master] = macros.get(master, 0) + 1
        elif master not in approved:
            banned[master] = banned.get(master, 0) + 1
        elif master not in physical:
            standard += 1
            slvt += master.endswith("_ASAP7_75t_SL")
    share = 100.0 * slvt / standard if standard else 0.0
    banned_count = sum(banned.values())
    macro_count = sum(macros.values())

    # report
    print(f"design {args.design}")
    print(f"instances {len(masters)}, standard cells {standard} (fill, tap and decap excluded), memory macros {macro_count}")
    for master, count in sorted(macros.items()):
        print(f"  macro {master} {count}")
    print(f"banned instances {banned_count}")
    for master, count in sorted(banned.items(), key=lambda item: -item[1])[:20]:
        print(f"  banned {master} {count}")
    print(f"SLVT instances {slvt}, share {share:.1f}% (limit {args.slvt_max:g}%)")

    failures = []
    if standard == 0:
        failures.append("no standard-cell instance found")
    if banned_count:
        failures.append(f"{banned_count} instances outside the approved list")
    if share > args.slvt_max:
        failures.append(f"SLVT share {share:.1f}% over {args.slvt_max:g}%")
    if args.macros is not None and macro_count != args.macros:
        failures.append(f"{macro_count} memory macros, expected {args.macros}")
    for failure in failures:
        print(f"CELLS FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("CELLS PASS")


if __name__ == "__main__":
    main()

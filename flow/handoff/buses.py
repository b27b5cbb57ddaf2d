"""Gathers the top module's bit ports into the RTL's buses and checks them against the pin order."""

import argparse
import re
import sys
from collections import OrderedDict

BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]$")
ESCAPED_BIT = re.compile(r"\\([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\] ")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")


def pin_order_widths(path):
    widths = OrderedDict()
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        match = BIT.match(fields[3])
        if match:
            name, index = match.group(1), int(match.group(2))
            widths[name] = max(widths.get(name, 0), index + 1)
        else:
            widths[fields[3]] = 0
    return widths


def split_module(text, top):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"ERROR buses: no module {top}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    return start.start(), header_end + 2, body_end


def gather(text, top, widths):
    begin, header_end, body_end = split_module(text, top)
    header = text[begin:header_end]
    body = text[header_end:body_end]

    # bit ports written one by one, as after splitnets -ports
    bit_ports = {name for name, _ in ESCAPED_BIT.findall(header) if widths.get(name, 0) > 0}
    if not bit_ports:
        return text, 0
    if re.search(r"^\s*(wire|input|output)\s+(\[\d+:\d+\]\s+)?(%s)\s*;" % "|".join(bit_ports), body, re.M):
        sys.exit("ERROR buses: a net already carries the name of a port bus")

    directions = OrderedDict()
    kept = []
    for line in body.split("\n"):
        match = DECLARATION.match(line)
        if match and match.group(5).startswith("\\"):
            bit = BIT.match(match.group(5)[1:-1])
            if bit and bit.group(1) in bit_ports:
                directions.setdefault(bit.group(1), match.group(1))
                continue
        if match:
            directions[match.group(5).strip()] = match.group(1)
        kept.append(line)

    ports = []
    for name in re.findall(r"(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*[,)]", header[header.index("(") + 1:]):
        bit = BIT.match(name[1:-1]) if name.startswith("\\") else None
        port = bit.group(1) if bit and bit.group(1) in bit_ports else name.strip()
        if port not in ports:
            ports.append(port)

    declarations = []
    for port in ports:
        direction = directions[port]
        if port in bit_ports:
            declarations.append(f" {direction} [{widths[port] - 1}:0] {port};")
        else:
            declarations.append(f" {direction} {port};")

    lines = [line for line in kept if not DECLARATION.match(line)]
    new_header = f"module {top} (" + ",\n    ".join(ports) + ");"
    new_body = "\n".join(declarations) + "\n" + "\n".join(lines).lstrip("\n")
    new_body = ESCAPED_BIT.sub(lambda m: f"{m.group(1)}[{m.group(2)}]" if m.group(1) in bit_ports else m.group(0), new_body)
    return text[:begin] + new_header + "\n" + new_body + text[body_end:], len(bit_ports)


def check(text, top, widths):
    begin, header_end, body_end = split_module(text, top)
    found = {}
    for line in text[header_end:body_end].split("\n"):
        match = DECLARATION.match(line)
        if match:
            name = match.group(5).strip()
            width = int(match.group(3)) + 1 if match.group(2) else 0
            if match.group(2) and int(match.group(4)) != 0:
                width = -1
            found[name] = width
    errors = []
    for name, width in widths.items():
        if name not in found:
            errors.append(f"port {name} missing" + (f" (expected [{width - 1}:0])" if width else ""))
        elif found[name] != width:
            errors.append(f"port {name} declared with width {found[name]}, pin order has {width}")
    for name in found:
        if name not in widths:
            errors.append(f"port {name} is not in the pin order")
    buses = sum(1 for width in widths.values() if width)
    return errors, buses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--top", default="wpe")
    parser.add_argument("--out", help="write the gathered netlist here; without it, only check")
    args = parser.parse_args()

    widths = pin_order_widths(args.pins)
    text = open(args.netlist).read()
    gathered = 0
    if args.out:
        text, gathered = gather(text, args.top, widths)
    errors, buses = check(text, args.top, widths)
    for error in errors[:20]:
        print(f"FAIL {error}")
    if errors:
        print(f"buses: FAIL, {len(errors)} ports differ from the pin order")
        sys.exit(1)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    how = f"gathered from bit ports: {gathered}" if gathered else "as written by the database"
    print(f"buses: PASS, {len(widths)} ports, {buses} buses ({how})")


if __name__ == "__main__":
    main()

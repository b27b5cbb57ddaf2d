"""Tidies the abstract that OpenROAD writes and checks it against the pin order and the grid."""

import argparse
import re
import sys

SIGNAL_OBSTRUCTIONS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]


def parse_pins(text):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layers = re.findall(r"LAYER (\S+) ;", match.group(2))
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2))]
        use = re.search(r"USE (\S+) ;", match.group(2))
        pins[match.group(1)] = (layers, rects, use.group(1) if use else "SIGNAL")
    return pins


def side_of(rect, width, height):
    x1, y1, x2, y2 = rect
    if x1 <= 0.0:
        return "west", -y1
    if x2 >= width:
        return "east", -y1
    if y2 >= height:
        return "north", x1
    if y1 <= 0.0:
        return "south", x1
    return "inside", 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--out", help="write the tidied abstract here; without it, only check")
    args = parser.parse_args()

    text = open(args.lef).read()
    if args.out:
        # bit ports of a netlist without buses come out as escaped names
        text = re.sub(r"\\([\[\]])", r"\1", text)
        # obstructions on the signal layers and M8 only, so the M9 pins stay open to the top's grid
        obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
        outline = re.search(r"SIZE (\S+) BY (\S+) ;", text)
        body = "".join(f"    LAYER {layer} ;\n     RECT  0 0 {outline.group(1)} {outline.group(2)} ;\n"
                       for layer in SIGNAL_OBSTRUCTIONS)
        text = text[:obstruction.start(1)] + body + text[obstruction.end(1):]

    errors = []
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = parse_pins(text)

    # pin order
    expected = {"west": [], "east": [], "north": [], "south": []}
    for line in open(args.pins):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            expected[fields[0]].append((fields[3], fields[2]))
    found = {side: [] for side in expected}
    for name, (layers, rects, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(rects) != 1 or len(layers) != 1:
            errors.append(f"pin {name} has {len(rects)} shapes")
            continue
        side, key = side_of(rects[0], width, height)
        if side == "inside":
            errors.append(f"pin {name} is not on an edge")
            continue
        found[side].append((key, name, layers[0]))
    for side in expected:
        order = [(name, layer) for _, name, layer in sorted(found[side])]
        if order != expected[side]:
            first = next((i for i, pair in enumerate(order) if i >= len(expected[side]) or pair != expected[side][i]),
                         min(len(order), len(expected[side])))
            seen = order[first] if first < len(order) else None
            wanted = expected[side][first] if first < len(expected[side]) else None
            errors.append(f"{side} edge: {len(order)} pins against {len(expected[side])}, "
                          f"first difference at {first}: {seen} for {wanted}")

    # supply pins
    supplies = {}
    for name, (layers, rects, use) in pins.items():
        if use in ("POWER", "GROUND"):
            supplies[name] = (set(layers), rects)
            if set(layers) != {args.supply_layer}:
                errors.append(f"supply pin {name} on {sorted(set(layers))}, not {args.supply_layer}")
    if set(supplies) != {"VDD", "VSS"}:
        errors.append(f"supply pins {sorted(supplies)}, not VDD and VSS")

    # obstructions
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    for layer in SIGNAL_OBSTRUCTIONS[:7]:
        if layer not in layers:
            errors.append(f"no obstruction on {layer}")
    if args.supply_layer in layers:
        errors.append(f"an obstruction covers the {args.supply_layer} supply pins")

    for error in errors[:20]:
        print(f"FAIL {error}")
    if errors:
        print(f"abstract: FAIL, {len(errors)} problems")
        sys.exit(1)
    if args.out:
        open(args.out, "w").write(text)
    signals = sum(len(found[side]) for side in found)
    straps = ", ".join(f"{name} {len(rects)} straps" for name, (_, rects) in sorted(supplies.items()))
    print(f"abstract: PASS, {width} x {height} um, {signals} signal pins in the pin order "
          f"({', '.join(f'{side} {len(found[side])}' for side in found)}), {straps} on {args.supply_layer}, "
          f"obstructions on {' '.join(layers)}")


if __name__ == "__main__":
    main()

# Places the ports of wpe from the pin order file, on spans that the macro placement recorded

import odb

SIDES = ("west", "east", "north", "south")


class PinError(Exception):
    pass


def read_order(path):
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4 or fields[0] not in SIDES:
                raise PinError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            order.append(tuple(fields))
    return order


def span_range(block, side, span):
    def value(name):
        prop = odb.dbDoubleProperty.find(block, name)
        if prop is None:
            raise PinError(f"the floorplan recorded no {name}; run the macro placement first")
        return prop.getValue()

    if span.startswith("slot"):
        return value(f"wpe_{span}_y0"), value(f"wpe_{span}_y1")
    if span == "mid":
        return value("wpe_mid_y0"), value("wpe_mid_y1")
    if span == "corridor":
        return value("wpe_corridor_x0"), value("wpe_corridor_x1")
    raise PinError(f"unknown span {span} on the {side} edge")


def apply(design, block, path):
    order = read_order(path)
    names = [fields[3] for fields in order]
    # A netlist with bit-blasted ports names them escaped (pl0_tdata\[3\]), a bus keeps pl0_tdata[3].
    ports = {bterm.getName().replace("\\", ""): bterm.getName() for bterm in block.getBTerms()}
    missing = sorted(set(ports) - set(names))
    extra = sorted(set(names) - set(ports))
    repeated = len(names) - len(set(names))
    if missing or extra or repeated:
        raise PinError(f"pin order and netlist differ: {len(missing)} ports without a place "
                       f"(first {missing[:3]}), {len(extra)} unknown names (first {extra[:3]}), "
                       f"{repeated} repeated")

    groups = {}
    for side, span, layer, port in order:
        groups.setdefault((side, span), []).append((layer, port))

    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    commands = []
    for (side, span), pins in groups.items():
        low, high = span_range(block, side, span)
        step = (high - low) / len(pins)
        for k, (layer, port) in enumerate(pins):
            if side in ("west", "east"):
                x = (die.xMin() if side == "west" else die.xMax()) / dbu
                y = high - (k + 0.5) * step
            else:
                x = low + (k + 0.5) * step
                y = (die.yMax() if side == "north" else die.yMin()) / dbu
            commands.append(f"place_pin -pin_name {{{ports[port]}}} -layer {layer} "
                            f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")

    design.evalTclString("\n".join(commands))
    return groups

#!/usr/bin/env python3
# Scan chains of a wpe gate netlist, traced backward from each scan_out port
#
# Usage: trace_chains.py --netlist N --models M.v ... --lef L.lef ... --out DIR

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, module_ports  # noqa: E402

CHAINS = 8
RING_CHAIN = 7
TOP = "wpe"
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields and fields[0] == "CLASS":
                    classes[macro] = " ".join(fields[1:]).rstrip(" ;")
                    macro = None
    return classes


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.faults = []
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
        for name, (master, pins) in netlist.instances.items():
            directions = models.get(master, {})
            for pin, net in pins.items():
                if net is None or directions.get(pin) != "output":
                    continue
                if net in self.drivers:
                    self.faults.append(f"net {net} has two drivers, {self.drivers[net]} and {name}.{pin}")
                self.drivers[net] = (name, pin)
        for target, sources in netlist.aliases.items():
            if len(sources) > 1 or target in self.drivers:
                self.faults.append(f"net {target} has two drivers")
            self.drivers[target] = ("assign", sources[0])

    def driver(self, net):
        # driving instance and pin, through assigns, or the input port
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = self.drivers.get(net)
            if found is None or found[0] != "assign":
                return found
            net = found[1]
        return None

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def source(self, net, through_gates):
        # port behind a net through buffers, inverters and (for clocks) clock gates, with the
        # inversions on the way, or where the trace stopped
        inversions = 0
        for _ in range(1000):
            found = self.driver(net)
            if found is None:
                return None, inversions, f"net {net} has no driver"
            instance, pin = found
            if instance == "port":
                return pin, inversions, ""
            master = self.netlist.instances[instance][0]
            if BUFFER.match(master):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(master):
                net = self.pin_net(instance, "A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin_net(instance, "CLK")
            else:
                return None, inversions, f"net {net} is driven by {master} {instance}.{pin}"
        return None, inversions, f"net {net} is behind a loop"


def trace(design):
    netlist = design.netlist
    flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    owner = {}
    chains = []
    faults = list(design.faults)
    clock_memo = {}

    for k in range(CHAINS):
        chain = {"index": k, "flops": [], "inverters": 0, "clock": "clk_ring" if k == RING_CHAIN else "clk_core"}
        chains.append(chain)
        port = f"scan_out[{k}]"
        if netlist.ports.get(port) != "output":
            faults.append(f"chain {k}: no output port {port}")
            continue
        net = port
        visited = set()
        while True:
            if net in visited:
                faults.append(f"chain {k}: loops at net {net}")
                break
            visited.add(net)
            found = design.driver(net)
            if found is None:
                faults.append(f"chain {k}: net {net} has no driver, after {len(chain['flops'])} flops")
                break
            instance, pin = found
            if instance == "port":
                if pin != f"scan_in[{k}]":
                    faults.append(f"chain {k}: starts at port {pin}, not scan_in[{k}]")
                break
            master = netlist.instances[instance][0]
            if BUFFER.match(master):
                net = design.pin_net(instance, "A")
            elif INVERTER.match(master):
                chain["inverters"] += 1
                net = design.pin_net(instance, "A")
            elif SCAN_FLOP.match(master) and pin in ("Q", "QN"):
                if instance in owner:
                    faults.append(f"chain {k}: flop {instance} is on chain {owner[instance]} already")
                    break
                owner[instance] = k
                chain["flops"].append(instance)
                if pin == "QN":
                    chain["inverters"] += 1
                net = design.pin_net(instance, "SI")
            else:
                faults.append(f"chain {k}: net {net} is driven by {master} {instance}.{pin}, "
                              f"after {len(chain['flops'])} flops")
                break
        chain["flops"].reverse()

        # clocks of the chain's flops
        wrong = []
        for flop in chain["flops"]:
            net = design.pin_net(flop, "CLK")
            if net not in clock_memo:
                clock_memo[net] = design.source(net, True)
            root, inversions, where = clock_memo[net]
            if root != chain["clock"] or inversions % 2:
                wrong.append(f"{flop} on {root or where}{' inverted' if inversions % 2 else ''}")
        if wrong:
            faults.append(f"chain {k}: {len(wrong)} flops not clocked by {chain['clock']}, first {wrong[:2]}")

        if chain["flops"] and "sync_stage1" in chain["flops"][-1]:
            faults.append(f"chain {k}: ends on synchronizer first stage {chain['flops'][-1]}")

    # every scan flop on exactly one chain
    loose = sorted(flops - set(owner))
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[:3]}")

    # scan enable of every flop and clock gate
    enable_memo = {}
    wrong = []
    for name, (master, pins) in netlist.instances.items():
        if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)):
            continue
        net = pins.get("SE")
        if net not in enable_memo:
            enable_memo[net] = design.source(net, False)
        root, inversions, where = enable_memo[net]
        if root != "scan_en" or inversions % 2:
            wrong.append(f"{name} SE from {root or where}")
    if wrong:
        faults.append(f"{len(wrong)} scan flops or clock gates without scan_en on SE, first {wrong[:2]}")

    return chains, len(flops), faults


def testbench_include(netlist, chains):
    lines = ["// Generated by tb/scan/trace_chains.py from " + os.path.basename(netlist.path), ""]
    inverting = "".join(str(chain["inverters"] % 2) for chain in reversed(chains))
    lines.append("function automatic int chain_length(int k);")
    lines.append("    case (k)")
    for chain in chains:
        lines.append(f"        {chain['index']}: return {len(chain['flops'])};")
    lines.append("        default: return 0;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append(f"localparam bit [{CHAINS - 1}:0] CHAIN_INVERTS = {CHAINS}'b{inverting};")
    lines.append(f"localparam int LONGEST_CHAIN = {max(len(chain['flops']) for chain in chains)};")
    lines.append("")

    held = {"clk_core": "clock", "clk_ring": "clock", "scan_en": "1'b1", "test_mode": "1'b1",
            "rst_core_n": "1'b1", "rst_ring_n": "1'b1"}
    connections = []
    buses = set()
    for port in netlist.port_order:
        direction = netlist.ports[port]
        bus = re.match(r"^(.+)\[(\d+)\]$", port)
        if bus and bus.group(1) in netlist.vectors:
            if bus.group(1) in buses:
                continue
            buses.add(bus.group(1))
            name = bus.group(1)
            if name in ("scan_in", "scan_out"):
                connections.append(f".{name} ({name})")
            elif direction == "input":
                connections.append(f".{name} ('0)")
            continue
        scan = re.match(r"^(scan_in|scan_out)\[(\d+)\]$", port)
        if scan:
            connections.append(f".\\{port} ({scan.group(1)}[{scan.group(2)}])")
        elif port in held:
            connections.append(f".\\{port} ({held[port]})")
        elif direction == "input":
            connections.append(f".\\{port} (1'b0)")
    lines.append(TOP + " netlist (")
    lines.append(",\n".join("    " + item for item in connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.netlist] + args.models + args.lef:
            if not os.path.isfile(path):
                raise NetlistError(f"missing file {path}")
        models = {}
        for path in args.models:
            models.update(module_ports(path))
        netlist = Netlist(args.netlist, TOP)
        netlist.split_buses(models)
    except NetlistError as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    # Physical-only cells get an empty model. Any other master without a model stops the run.
    classes = lef_classes(args.lef)
    physical = set()
    unknown = set()
    for name, (master, pins) in netlist.instances.items():
        if master in models:
            missing = [pin for pin in pins if pin not in models[master]]
            if missing:
                print(f"SCAN TRACE FAIL: {master} {name} has pins {missing} that its model lacks")
                return 1
        elif classes.get(master, "").startswith(PHYSICAL_CLASSES) and not any(pins.values()):
            physical.add(master)
        else:
            unknown.add(master)
    if unknown:
        print(f"SCAN TRACE FAIL: no model for {sorted(unknown)}")
        return 1

    design = Design(netlist, models)
    chains, flop_count, faults = trace(design)

    for chain in chains:
        flops = chain["flops"]
        print(f"chain {chain['index']}: {len(flops):5d} flops, {chain['inverters']:5d} inversions "
              f"({'inverting' if chain['inverters'] % 2 else 'non-inverting'}), {chain['clock']}, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
    on_chains = sum(len(chain["flops"]) for chain in chains)
    print(f"{flop_count} scan flops in the netlist, {on_chains} on chains")
    for fault in faults:
        print(f"fault: {fault}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "physical_cells.v"), "w") as handle:
        handle.write("// Generated by tb/scan/trace_chains.py: empty models of physical-only cells\n")
        for master in sorted(physical):
            handle.write(f"module {master} ();\nendmodule\n")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump([{"index": chain["index"], "clock": chain["clock"], "inverters": chain["inverters"],
                    "flops": chain["flops"]} for chain in chains], handle)
    renamed = netlist.write_renamed(os.path.join(args.out, "netlist.v"))
    print(f"simulation copy of the netlist: {renamed} instances renamed apart from their nets")
    include = os.path.join(args.out, "chains.svh")
    if os.path.exists(include):
        os.remove(include)
    if not faults:
        with open(include, "w") as handle:
            handle.write(testbench_include(netlist, chains))

    if faults or flop_count == 0:
        print(f"SCAN TRACE FAIL: {len(faults)} faults")
        return 1
    print(f"SCAN TRACE PASS: {CHAINS} chains, {on_chains} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

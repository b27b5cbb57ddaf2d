#!/usr/bin/env python3
# Writes a copy of a gate netlist with the SI pins of two flops on different chains swapped,
# which the scan shift simulation must reject
#
# Usage: spoil_netlist.py NETLIST CHAINS.json OUT.v

import json
import re
import sys

netlist_path, chains_path, out_path = sys.argv[1:4]
with open(netlist_path) as handle:
    text = handle.read()
with open(chains_path) as handle:
    chains = json.load(handle)

# the middle flops of chains 1 and 2, so that each chain keeps its head and takes the other's tail
victims = []
for index in (1, 2):
    flops = chains[index]["flops"]
    if len(flops) < 2:
        sys.exit(f"spoil: chain {index} has {len(flops)} flops")
    victims.append(flops[len(flops) // 2])

spans = []
for name in victims:
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    header = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    if header is None:
        sys.exit(f"spoil: instance {name} not found in {netlist_path}")
    end = text.index(";", header.end())
    pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)").search(text, header.end(), end)
    if pin is None:
        sys.exit(f"spoil: {name} has no SI connection")
    spans.append((pin.start(1), pin.end(1), pin.group(1)))

(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
text = (text[:first_start] + second_net.strip() + " " + text[first_end:second_start]
        + first_net.strip() + " " + text[second_end:])
with open(out_path, "w") as handle:
    handle.write(text)
print(f"spoil: swapped SI of {victims[0]} (chain 1) and {victims[1]} (chain 2)")

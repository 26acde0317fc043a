#!/usr/bin/env python3
import collections
import re
import sys

netlist_path, top = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

modules = {}
for match in re.finditer(r"^module\s+(\\\S+|\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
    name = match.group(1).lstrip("\\")
    instances = re.findall(r"^\s+(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\(", match.group(2), re.M)
    modules[name] = [(kind.lstrip("\\"), instance.lstrip("\\")) for kind, instance in instances]

if top not in modules:
    sys.exit(f"unit counts: no module {top} in {netlist_path}")

totals = {}


def cells(module):
    if module not in totals:
        totals[module] = sum(cells(kind) if kind in modules else 1 for kind, _ in modules[module])
    return totals[module]


# variants of one unit (lane__hash, tail_round$1) count together
by_unit = collections.Counter()
by_instance = []
for kind, instance in modules[top]:
    if kind in modules:
        unit = re.sub(r"(__[0-9a-f]+|\$\d+)$", "", kind)
        by_unit[unit] += cells(kind)
        by_instance.append((instance, unit, cells(kind)))
    else:
        by_unit["(top level)"] += 1

print(f"{'instance':40s} {'unit':16s} {'cells':>8s}")
for instance, unit, count in by_instance:
    print(f"{instance:40s} {unit:16s} {count:8d}")
print()
print(f"{'unit':16s} {'cells':>8s}")
for unit, count in by_unit.most_common():
    print(f"{unit:16s} {count:8d}")
print(f"{'total':16s} {sum(by_unit.values()):8d}")

import re
import sys

usage = "eco_registers.py OLD_REGISTERS NEW_REGISTERS NEW_NETLIST ECO_CELLS LIBERTY..."

statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)?\s*\)")


def pin_directions(paths):
    directions = {}
    for path in paths:
        directions.update(read_liberty(path))
    return directions


def read_liberty(path):
    directions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
    return directions


def registers(path):
    # register instance to its source name, from the synthesis record
    names = {}
    with open(path) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 3:
                continue
            if fields[1] == "kept":
                names[fields[2]] = fields[0]
    if not names:
        sys.exit(f"eco_registers: no register read from {path}")
    return names


def read_netlist(path, directions):
    cells = {}
    loads = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    for item in body.split(";"):
        item = item.strip()
        if not item or item == "endmodule" or item.startswith(("input", "output", "wire", "/*")):
            continue
        match = statement.match(item)
        if not match:
            sys.exit(f"eco_registers: unparsed statement in {path}: {item[:80]}")
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        if cell not in directions:
            sys.exit(f"eco_registers: cell {cell} of {name} is not in the library")
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip().lstrip("\\") if net else ""
            pins[pin] = net
            if net and directions[cell].get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
        cells[name] = (cell, pins)
    return cells, loads


def readers(start, cells, loads, register_names, directions):
    # registers whose inputs depend on the given registers, through logic and clock gates
    found = set()
    seen = set()
    pending = []
    for name in start:
        cell, pins = cells[name]
        pending += [net for pin, net in pins.items() if directions[cell].get(pin) == "output" and net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name in register_names:
                found.add((register_names[name], pin))
                continue
            cell, pins = cells[name]
            pending += [out for out_pin, out in pins.items() if directions[cell].get(out_pin) == "output" and out]
    return found


def main():
    if len(sys.argv) < 6:
        sys.exit(usage)
    directions = pin_directions(sys.argv[5:])
    old_names = registers(sys.argv[1])
    new_names = registers(sys.argv[2])
    cells, loads = read_netlist(sys.argv[3], directions)
    with open(sys.argv[4]) as listing:
        eco_cells = {line.split()[0].replace("\\", "") for line in listing if line.strip()}

    old_sources = set(old_names.values())
    new_sources = set(new_names.values())
    added = sorted(new_sources - old_sources)
    removed = sorted(old_sources - new_sources)
    failed = False
    for source in removed:
        print(f"removed\t{source}")
        failed = True
    added_instances = []
    for source in added:
        instance = next(name for name, named in new_names.items() if named == source)
        added_instances.append(instance)
        placed = instance in eco_cells
        print(f"added\t{source}\t{'in the layout' if placed else 'MISSING from the layout'}")
        failed |= not placed

    # the registers of release 1.1 whose next state now depends on the new ones
    for source, pin in sorted(readers(added_instances, cells, loads, new_names, directions)):
        if source not in added:
            print(f"reads\t{source}\t{pin}")

    if failed:
        print("eco registers: FAIL")
        sys.exit(1)
    print(f"eco registers: {len(added)} added, none removed, every one in the layout")


if __name__ == "__main__":
    main()

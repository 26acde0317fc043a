import re
import sys

from used_spares import read_used_spares

scan_flop = re.compile(r"sg13g2_sdf")
buffer = re.compile(r"sg13g2_(buf|dlygate)")
inverter = re.compile(r"sg13g2_inv_")
tie = re.compile(r"sg13g2_tie(lo|hi)$")
name = r"(\\\S+\s|[^\s()]+)"
instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+" + name + r"\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\(\s*" + name + r"?\s*\)")
alias = re.compile(r"^\s*assign\s+" + name + r"\s*=\s*" + name + r"\s*$", re.S)
scan_ports = re.compile(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*$", re.S)

# cells that the shift-mode case analysis evaluates: output pin, function, inputs
gate_functions = [
    (re.compile(r"sg13g2_(buf_|dlygate)"), "X", "buffer", ("A",)),
    (re.compile(r"sg13g2_inv_"), "Y", "inverter", ("A",)),
    (re.compile(r"sg13g2_and2_"), "X", "and", ("A", "B")),
    (re.compile(r"sg13g2_or2_"), "X", "or", ("A", "B")),
    (re.compile(r"sg13g2_nand2_"), "Y", "nand", ("A", "B")),
    (re.compile(r"sg13g2_nor2_"), "Y", "nor", ("A", "B")),
    (re.compile(r"sg13g2_nand3_"), "Y", "nand", ("A", "B", "C")),
    (re.compile(r"sg13g2_a21oi_"), "Y", "a21oi", ("A1", "A2", "B1")),
    (re.compile(r"sg13g2_o21ai_"), "Y", "o21ai", ("A1", "A2", "B1")),
]
shift_ports = {"scan_en": 1, "test_mode": 1}


# three-valued logic, None for unknown
def all_of(values):
    if 0 in values:
        return 0
    return None if None in values else 1


def any_of(values):
    if 1 in values:
        return 1
    return None if None in values else 0


def negated(value):
    return None if value is None else 1 - value


def gate_value(kind, values):
    if kind == "buffer":
        return values[0]
    if kind == "inverter":
        return negated(values[0])
    if kind == "and":
        return all_of(values)
    if kind == "or":
        return any_of(values)
    if kind == "nand":
        return negated(all_of(values))
    if kind == "nor":
        return negated(any_of(values))
    if kind == "a21oi":
        return negated(any_of([all_of(values[:2]), values[2]]))
    return negated(all_of([any_of(values[:2]), values[2]]))


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()

    # each net's driver along a chain: instance, its input net, whether it inverts, whether it is a flop
    driver = {}
    aliases = {}
    flops = []
    spare_cells = {}
    scan_inputs = {}
    tie_nets = set()
    gates = {}
    tie_values = {}
    chain_count = 0
    for statement in text.split(";"):
        match = scan_ports.match(statement)
        if match:
            chain_count = int(match.group(1)) + 1
            continue
        match = instance.match(statement)
        if match:
            cell, inst = match.group(1), match.group(2).strip()
            pins = {p: n.strip() for p, n in pin.findall(match.group(3)) if n}
            if inst.startswith("spare_"):
                spare_cells[inst] = cell
            if scan_flop.match(cell):
                flops.append(inst)
                scan_inputs[inst] = pins.get("SCD")
                for output in ("Q", "Q_N"):
                    if output in pins:
                        driver[pins[output]] = (inst, pins.get("SCD"), output == "Q_N", True)
            elif buffer.match(cell) and "X" in pins:
                driver[pins["X"]] = (inst, pins.get("A"), False, False)
            elif inverter.match(cell) and "Y" in pins:
                driver[pins["Y"]] = (inst, pins.get("A"), True, False)
            elif tie.match(cell):
                tie_nets.update(pins.values())
                for net in pins.values():
                    tie_values[net] = int(tie.match(cell).group(1) == "hi")
            for pattern, output, kind, inputs in gate_functions:
                if pattern.match(cell) and output in pins:
                    gates[inst] = (cell, pins[output], kind, [pins.get(p) for p in inputs])
                    break
            continue
        match = alias.match(statement)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
    return driver, aliases, flops, spare_cells, scan_inputs, tie_nets, chain_count, gates, tie_values


# Shift-mode values: scan_en and test_mode at 1 and the tie cells, carried forward through the gates above.
# A gate's output is known when a controlling input or every input is known, and unknown otherwise.
def shift_values(gates, aliases, tie_values):
    loads = {}
    for inst, (cell, output, kind, inputs) in gates.items():
        for net in inputs:
            loads.setdefault(net, []).append(inst)
    copies = {}
    for copy, source in aliases.items():
        copies.setdefault(source, []).append(copy)
    values = dict(tie_values)
    values.update(shift_ports)
    queue = list(values)
    for net in queue:
        for copy in copies.get(net, ()):
            if copy not in values:
                values[copy] = values[net]
                queue.append(copy)
        for inst in loads.get(net, ()):
            cell, output, kind, inputs = gates[inst]
            if output in values:
                continue
            value = gate_value(kind, [values.get(n) for n in inputs])
            if value is not None:
                values[output] = value
                queue.append(output)
    return values


# The input through which a gate passes scan data in shift, and whether it inverts it: the one unknown input
# that the constant values of the others let through. None when no input or more than one qualifies.
def shift_passage(gate, values):
    cell, output, kind, inputs = gate
    passages = []
    for position, net in enumerate(inputs):
        if net is None or values.get(net) is not None:
            continue
        probes = []
        for probe in (0, 1):
            probes.append(gate_value(kind, [probe if i == position else values.get(n) for i, n in enumerate(inputs)]))
        if probes in ([0, 1], [1, 0]):
            passages.append((net, probes == [1, 0]))
    return passages[0] if len(passages) == 1 else None


def trace(index, driver, aliases, logic_drivers, values):
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    start = f"scan_in[{index}]"
    chain = []
    inverted = False
    logic_links = set()
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"chain {index} loops at {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net in logic_drivers:
            inst, gate = logic_drivers[net]
            passage = shift_passage(gate, values)
            if passage is None:
                raise ValueError(f"chain {index} ends at {net}, driven by {inst} ({gate[0]}), which no input passes in shift")
            net, inverts = passage
            inverted ^= inverts
            logic_links.add(len(chain))
            continue
        if net not in driver:
            raise ValueError(f"chain {index} ends at {net}, which no scan flop, buffer or inverter drives")
        inst, source, inverts, is_flop = driver[net]
        if source is None:
            raise ValueError(f"chain {index}: {inst} has no scan input")
        if is_flop:
            chain.append(inst)
        inverted ^= inverts
        net = source
    chain.reverse()
    return chain, inverted, len(logic_links)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_chains.py NETLIST CHAINS [USED_SPARES]")
    netlist, expected_count = sys.argv[1], int(sys.argv[2])
    used = {}
    if len(sys.argv) == 4:
        try:
            used = read_used_spares(sys.argv[3])
        except ValueError as error:
            sys.exit(f"scan chains: {error}")
    driver, aliases, flops, spare_cells, scan_inputs, tie_nets, chain_count, gates, tie_values = read_netlist(netlist)
    if not flops:
        sys.exit(f"scan chains: no scan flop in {netlist}")
    if chain_count != expected_count:
        sys.exit(f"scan chains: {netlist} has {chain_count} scan outputs, not {expected_count}")

    # each chain from its scan_out back to its scan_in, through gates that shift mode holds open
    values = shift_values(gates, aliases, tie_values)
    logic_drivers = {gate[1]: (inst, gate) for inst, gate in gates.items() if gate[2] not in ("buffer", "inverter")}
    lengths = []
    inversions = []
    stitched = {}
    for index in range(chain_count):
        try:
            chain, inverted, logic_links = trace(index, driver, aliases, logic_drivers, values)
        except ValueError as error:
            sys.exit(f"scan chains: {error}")
        if not chain:
            sys.exit(f"scan chains: chain {index} holds no flop")
        for inst in chain:
            if inst in stitched:
                sys.exit(f"scan chains: {inst} is in chains {stitched[inst]} and {index}")
            stitched[inst] = index
        lengths.append(len(chain))
        inversions.append(int(inverted))
        logic_text = f", {logic_links} {'link' if logic_links == 1 else 'links'} through logic held open in shift" if logic_links else ""
        print(f"chain {index}: {len(chain)} flops from {chain[0]} to {chain[-1]}{logic_text}", file=sys.stderr)

    # the used spares as listed, each flop among them a scan flop like any other
    for inst, (cell, *_) in used.items():
        if spare_cells.get(inst) != cell:
            sys.exit(f"scan chains: used spare {inst} is listed as {cell}, the netlist has {spare_cells.get(inst, 'no such cell')}")
    used_flops = [inst for inst in flops if inst in used]
    still_tied = [inst for inst in used_flops if scan_inputs[inst] in tie_nets]
    if still_tied:
        sys.exit(f"scan chains: {len(still_tied)} used spare flops are still tied, such as {still_tied[0]} with SCD on {scan_inputs[still_tied[0]]}")
    unchained = [inst for inst in used_flops if inst not in stitched]
    if unchained:
        sys.exit(f"scan chains: {len(unchained)} used spare flops on no chain, such as {unchained[0]}")

    # every scan flop must sit on exactly one chain, and no unused spare flop on any
    spares = [inst for inst in flops if inst.startswith("spare_") and inst not in used]
    chained_spares = [inst for inst in spares if inst in stitched]
    if chained_spares:
        sys.exit(f"scan chains: {len(chained_spares)} spare flops on a chain, such as {chained_spares[0]}")
    missing = [inst for inst in flops if inst not in stitched and not inst.startswith("spare_")]
    if missing:
        sys.exit(f"scan chains: {len(missing)} scan flops on no chain, such as {missing[0]}")
    print(f"spare flops: {len(spares)}, on no chain", file=sys.stderr)
    if used:
        print(f"used spare flops: {len(used_flops)}, judged as scan flops, on chains", file=sys.stderr)

    print(f"localparam int chain_count = {chain_count};")
    print(f"localparam int chain_length [chain_count] = '{{{', '.join(map(str, lengths))}}};")
    print(f"localparam bit chain_inverted [chain_count] = '{{{', '.join(map(str, inversions))}}};")
    print(f"localparam int longest_chain = {max(lengths)};")


main()

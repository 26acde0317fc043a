import re
import sys

scan_flop = re.compile(r"sg13g2_sdf")
buffer = re.compile(r"sg13g2_(buf|dlygate)")
inverter = re.compile(r"sg13g2_inv_")
name = r"(\\\S+\s|[^\s()]+)"
instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+" + name + r"\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\(\s*" + name + r"?\s*\)")
alias = re.compile(r"^\s*assign\s+" + name + r"\s*=\s*" + name + r"\s*$", re.S)
scan_ports = re.compile(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*$", re.S)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()

    # each net's driver along a chain: instance, its input net, whether it inverts, whether it is a flop
    driver = {}
    aliases = {}
    flops = []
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
            if scan_flop.match(cell):
                flops.append(inst)
                for output in ("Q", "Q_N"):
                    if output in pins:
                        driver[pins[output]] = (inst, pins.get("SCD"), output == "Q_N", True)
            elif buffer.match(cell) and "X" in pins:
                driver[pins["X"]] = (inst, pins.get("A"), False, False)
            elif inverter.match(cell) and "Y" in pins:
                driver[pins["Y"]] = (inst, pins.get("A"), True, False)
            continue
        match = alias.match(statement)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
    return driver, aliases, flops, chain_count


def trace(index, driver, aliases):
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    start = f"scan_in[{index}]"
    chain = []
    inverted = False
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"chain {index} loops at {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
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
    return chain, inverted


def main():
    netlist, expected_count = sys.argv[1], int(sys.argv[2])
    driver, aliases, flops, chain_count = read_netlist(netlist)
    if not flops:
        sys.exit(f"scan chains: no scan flop in {netlist}")
    if chain_count != expected_count:
        sys.exit(f"scan chains: {netlist} has {chain_count} scan outputs, not {expected_count}")

    # each chain from its scan_out back to its scan_in
    lengths = []
    inversions = []
    stitched = {}
    for index in range(chain_count):
        try:
            chain, inverted = trace(index, driver, aliases)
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
        print(f"chain {index}: {len(chain)} flops from {chain[0]} to {chain[-1]}", file=sys.stderr)

    # every scan flop must sit on exactly one chain, and no spare flop on any
    spares = [inst for inst in flops if inst.startswith("spare_")]
    chained_spares = [inst for inst in spares if inst in stitched]
    if chained_spares:
        sys.exit(f"scan chains: {len(chained_spares)} spare flops on a chain, such as {chained_spares[0]}")
    missing = [inst for inst in flops if inst not in stitched and not inst.startswith("spare_")]
    if missing:
        sys.exit(f"scan chains: {len(missing)} scan flops on no chain, such as {missing[0]}")
    print(f"spare flops: {len(spares)}, on no chain", file=sys.stderr)

    print(f"localparam int chain_count = {chain_count};")
    print(f"localparam int chain_length [chain_count] = '{{{', '.join(map(str, lengths))}}};")
    print(f"localparam bit chain_inverted [chain_count] = '{{{', '.join(map(str, inversions))}}};")
    print(f"localparam int longest_chain = {max(lengths)};")


main()

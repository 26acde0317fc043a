import re
import sys
from collections import Counter

from used_spares import read_used_spares

GATE_CELL = "sg13g2_slgcp_1"
GATE_OUTPUT = "GCLK"
SPARE_PREFIX = "spare_"

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"gated_flops: {message}", file=sys.stderr)
    sys.exit(1)


# cell classes from the Liberty file: flops with their clock pin, buffers and inverters, and tie-low cells
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell" and cell is None:
                    cell = cells.setdefault(name, {"flop": False, "pins": {}})
                    cell_depth = depth
                elif cell is not None and kind == "pin" and depth == cell_depth + 1:
                    pin = cell["pins"].setdefault(name, {})
                    pin_depth = depth
                elif cell is not None and kind == "ff":
                    cell["flop"] = True
            elif cell is not None and pin is not None and depth == pin_depth + 1:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    pin[attribute.group(1)] = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    classes = {}
    for name, cell in cells.items():
        inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
        outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
        classes[name] = ("logic", outputs)
        if cell["flop"]:
            clocks = [p for p, a in cell["pins"].items() if a.get("clock") == "true"]
            if len(clocks) != 1:
                fail(f"flop {name} has {len(clocks)} clock pins")
            classes[name] = ("flop", clocks[0])
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
            if function in (inputs[0], f"!{inputs[0]}"):
                classes[name] = ("buffer", inputs[0])
        elif not inputs and len(outputs) == 1 and cell["pins"][outputs[0]].get("function", "").strip() == "0":
            classes[name] = ("tie_low", outputs[0])
    if not any(kind == "flop" for kind, _ in classes.values()):
        fail(f"no flops found in {path}")
    return classes


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# Each flop's clock is traced back through buffers and inverters. It is gated when the trace ends at a
# clock gate's output, and ungated when it ends at a port or at any other cell. Spare flops, found by
# name, are counted apart, and each one's clock must end at a tie-low cell. Spare flops in the list of
# used spares count as flops instead, and none of their clocks may end at a tie-low cell.
def main(liberty_path, netlist_path, top, used_path=None):
    used = {}
    if used_path is not None:
        try:
            used = read_used_spares(used_path)
        except ValueError as error:
            fail(str(error))
    classes = read_liberty(liberty_path)
    text = open(netlist_path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        fail(f"module {top} not found in {netlist_path}")
    body = text[start.end():text.index("endmodule", start.end())]
    if re.search(r"^\s*assign\s", body, re.MULTILINE):
        fail("the netlist has assign statements, which the trace does not follow")

    drivers = {}
    flops = []
    spares = []
    spare_cells = {}
    gates = 0
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        kind = classes.get(cell, (None, None))
        if net_name(name).startswith(SPARE_PREFIX):
            spare_cells[net_name(name)] = cell
        if kind[0] == "flop":
            if kind[1] not in pins:
                fail(f"flop {name} has no clock connection")
            if net_name(name).startswith(SPARE_PREFIX) and net_name(name) not in used:
                spares.append((net_name(name), pins[kind[1]]))
            else:
                flops.append((net_name(name), pins[kind[1]]))
        elif kind[0] == "buffer":
            # a spare buffer or inverter leaves its output open
            output = next((pin for pin in pins if pin != kind[1]), None)
            if output is not None:
                drivers[pins[output]] = ("buffer", pins.get(kind[1]))
        elif cell == GATE_CELL:
            gates += 1
            drivers[pins[GATE_OUTPUT]] = ("gate", None)
        elif kind[0] == "tie_low":
            if kind[1] in pins:
                drivers[pins[kind[1]]] = ("tie_low", cell)
        elif kind[0] == "logic":
            for pin in kind[1]:
                if pin in pins:
                    drivers[pins[pin]] = ("other", cell)
    if not flops:
        fail("no flops found in the netlist")
    for name, (cell, *_) in used.items():
        if spare_cells.get(name) != cell:
            fail(f"used spare {name} is listed as {cell}, the netlist has {spare_cells.get(name, 'no such cell')}")
    used_flops = [(name, net) for name, net in flops if name in used]

    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, re.MULTILINE):
        inputs.add(declaration)

    def clock_origin(net):
        seen = set()
        kind, source = drivers.get(net, ("undriven", net))
        while kind == "buffer" and net not in seen:
            seen.add(net)
            net = source
            kind, source = drivers.get(net, ("undriven", net))
        if kind == "undriven" and net in inputs:
            return kind, f"port {net}"
        if kind == "undriven":
            return kind, f"undriven net {net}"
        return kind, f"cell {source}"

    untied = []
    for name, net in spares:
        kind, origin = clock_origin(net)
        if kind != "tie_low":
            untied.append(f"{name} from {origin}")
    if untied:
        fail(f"{len(untied)} spare flops have a clock that no tie-low cell drives: {', '.join(untied[:5])}")
    still_tied = [name for name, net in used_flops if clock_origin(net)[0] == "tie_low"]
    if still_tied:
        fail(f"{len(still_tied)} used spare flops have their clock still tied low: {', '.join(still_tied[:5])}")

    gated = 0
    ungated = Counter()
    for name, net in flops:
        kind, origin = clock_origin(net)
        if kind == "gate":
            gated += 1
        else:
            ungated[f"{name.split('.')[0]} from {origin}"] += 1

    print("clock gating")
    print(f"gate cell {GATE_CELL} instances {gates}")
    print(f"flops {len(flops)}")
    print(f"gated {gated}")
    for group, count in sorted(ungated.items(), key=lambda item: -item[1]):
        print(f"ungated {count} {group}")
    print(f"spare flops {len(spares)}")
    if used_path is not None:
        print(f"used spare flops {len(used_flops)}")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        fail("usage: gated_flops.py CELLS.lib NETLIST.v TOP [USED_SPARES]")
    main(*sys.argv[1:])

import argparse
import json
import re
import sys

# Liberty tables are read at these transitions (ns) and this output load (pF)
TRANSITION = 0.1
LOAD = 0.020
CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BLOCKED_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CORNER_ARCS = ("rising_edge", "min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width")

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def bits(name, width):
    return [name] if width is None else [f"{name}[{i}]" for i in range(width)]


def port_of(bit):
    return bit.split("[")[0]


def listed(items, limit=6):
    items = sorted(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


# port table of the interface document
def read_interface(path):
    lines = open(path).read().splitlines()
    start = lines.index("Ports") + 2
    while not lines[start].startswith(".. list-table::"):
        start += 1
    rows = []
    for line in lines[start + 1 :]:
        if line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -"):
            rows[-1].append(line[6:].strip())
        elif line.startswith("   :") or not line.strip():
            continue
        else:
            break
    header = ["port", "dir", "width", "edge", "clock", "reset", "function"]
    if not rows or rows[0] != header:
        raise ValueError(f"port table header is {rows[0] if rows else 'missing'}")
    ports = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise ValueError(f"port table row {row} has {len(row)} cells")
        names, direction, width, edge, clock = row[:5]
        names = re.fullmatch(r"``(\w+)``((, ``\w+``)*)", names) and re.findall(r"``(\w+)``", names)
        width = re.fullmatch(r"(\d+)( each)?", width)
        clocks = re.fullmatch(r"(|asynchronous|static|``(\w+)``(, bit (\d+) ``(\w+)``)?)", clock)
        if not names or direction not in ("in", "out") or not width or edge not in ("west", "east", "north", "south") or not clocks:
            raise ValueError(f"port table row {row} not understood")
        count = int(width.group(1))
        for name in names:
            by_bit = {}
            for bit in bits(name, None if count == 1 else count):
                by_bit[bit] = clocks.group(2) or clocks.group(1) or "source"
            if clocks.group(3):
                by_bit[f"{name}[{clocks.group(4)}]"] = clocks.group(5)
            ports[name] = {"direction": direction, "width": None if count == 1 else count, "edge": edge, "clocks": by_bit}
    return ports


# port declarations of the netlist's top module
def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module or module.group(1) != top:
        raise ValueError(f"first module is not {top}")
    header = [name.strip() for name in module.group(2).split(",")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;", module.group(3), re.M):
        direction, msb, lsb, name = match.group(1), match.group(3), match.group(4), match.group(5)
        if msb is not None and int(lsb) != 0:
            raise ValueError(f"port {name} does not count from 0")
        ports[name] = {"direction": {"input": "in", "output": "out", "inout": "inout"}[direction],
                       "width": None if msb is None else int(msb) + 1}
    if sorted(ports) != sorted(header):
        raise ValueError(f"declared ports differ from the header: {listed(set(ports) ^ set(header))}")
    return ports


def port_bits(ports):
    return {bit: port["direction"] for name, port in ports.items() for bit in bits(name, port["width"])}


def same_pins(name, wanted, found, what):
    missing = set(wanted) - set(found)
    unknown = set(found) - set(wanted)
    turned = [bit for bit in wanted if bit in found and found[bit] != wanted[bit]]
    problems = [f"missing {listed(missing)}"] if missing else []
    problems += [f"not in the netlist {listed(unknown)}"] if unknown else []
    problems += [f"direction differs on {listed(turned)}"] if turned else []
    result(name, not problems, "; ".join(problems) or f"{len(found)} {what} equal the netlist's ports in name and direction")


# abstract view
def read_lef(path):
    tokens = []
    for line in open(path):
        tokens += line.split("#")[0].replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    macros = {}
    while position < len(tokens):
        word = tokens[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            end = tokens.index("UNITS", position + 1)
            units = tokens[position + 1 : end - 1]
            if units != ["DATABASE", "MICRONS", "1000", ";"]:
                raise ValueError(f"units {' '.join(units)}")
            position = end + 1
        elif word == "END" and tokens[position + 1] == "LIBRARY":
            position += 2
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"pins": {}, "obstructions": {}}
            macros[name] = macro
            while tokens[position] != "END":
                word = tokens[position]
                if word in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                    statement()
                elif word == "CLASS":
                    macro["class"] = statement()[1:]
                elif word == "SIZE":
                    words = statement()
                    macro["size"] = (float(words[1]), float(words[3]))
                elif word == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"shapes": []}
                    while tokens[position] != "END":
                        word = tokens[position]
                        if word in ("DIRECTION", "USE"):
                            pin[word.lower()] = statement()[1]
                        elif word == "SHAPE" or word.startswith("ANTENNA"):
                            statement()
                        elif word == "PORT":
                            position += 1
                            layer = None
                            while tokens[position] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] == "RECT" and layer:
                                    pin["shapes"].append((layer, *map(float, words[1:5])))
                                else:
                                    raise ValueError(f"pin {pin_name}: {' '.join(words)}")
                            position += 1
                        else:
                            raise ValueError(f"pin {pin_name}: {' '.join(tokens[position:position + 4])}")
                    if tokens[position + 1] != pin_name:
                        raise ValueError(f"pin {pin_name} ends as {tokens[position + 1]}")
                    position += 2
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    position += 1
                    layer = None
                    while tokens[position] != "END":
                        words = statement()
                        if words[0] == "LAYER":
                            layer = words[1]
                            macro["obstructions"].setdefault(layer, [])
                        elif words[0] == "RECT" and layer:
                            macro["obstructions"][layer].append(tuple(map(float, words[1:5])))
                        else:
                            raise ValueError(f"obstruction {' '.join(words)}")
                    position += 1
                else:
                    raise ValueError(f"macro {name}: {' '.join(tokens[position:position + 4])}")
            if tokens[position + 1] != name:
                raise ValueError(f"macro {name} ends as {tokens[position + 1]}")
            position += 2
        else:
            raise ValueError(f"{' '.join(tokens[position:position + 4])}")
    return macros


def edges(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    touched = set()
    if abs(x1) < 0.001:
        touched.add("west")
    if abs(x2 - width) < 0.001:
        touched.add("east")
    if abs(y1) < 0.001:
        touched.add("south")
    if abs(y2 - height) < 0.001:
        touched.add("north")
    return touched


# timing view: groups, simple and complex attributes
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected} at token {position}, found {token}")
        position += 1
        return token

    def group_body():
        body = []
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while tokens[position] != ";":
                    value.append(take().strip('"'))
                take(";")
                body.append((name, "simple", " ".join(value)))
            elif tokens[position] == "(":
                take("(")
                arguments = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    body.append((name, "group", arguments, group_body()))
                    take("}")
                else:
                    take(";")
                    body.append((name, "complex", arguments))
            else:
                raise ValueError(f"statement {name} {tokens[position]} not understood")
        return body

    name = take()
    take("(")
    library_name = take().strip('"')
    take(")")
    take("{")
    library = group_body()
    take("}")
    if name != "library" or position != len(tokens):
        raise ValueError("not one library group")
    return library_name, library


def simple(body, name):
    values = [item[2] for item in body if item[0] == name and item[1] == "simple"]
    return values[0] if values else None


def groups(body, name):
    return [item for item in body if item[0] == name and item[1] == "group"]


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_value(table, templates):
    _, _, arguments, body = table
    values = [numbers(item[2][i]) for item in body if item[0] == "values" for i in range(len(item[2]))]
    if arguments == ["scalar"]:
        return values[0][0]
    variables, indices = templates[arguments[0]]
    own = [numbers(item[2][0]) for i in (1, 2) for item in body if item[0] == f"index_{i}"]
    indices = own or indices
    at = {"input_net_transition": TRANSITION, "related_pin_transition": TRANSITION,
          "constrained_pin_transition": TRANSITION, "total_output_net_capacitance": LOAD}
    points = [at[variable] for variable in variables]

    def interpolate(axis, point):
        for i in range(len(axis) - 1):
            if axis[i + 1] >= point or i == len(axis) - 2:
                return i, (point - axis[i]) / (axis[i + 1] - axis[i])

    if len(variables) == 1:
        i, f = interpolate(indices[0], points[0])
        row = values[0]
        return row[i] + f * (row[i + 1] - row[i])
    i, f = interpolate(indices[0], points[0])
    j, g = interpolate(indices[1], points[1])
    low = values[i][j] + g * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + g * (values[i + 1][j + 1] - values[i + 1][j])
    return low + f * (high - low)


# pins, arcs and figures of one timing view
def liberty_view(path, top):
    library_name, library = read_liberty(path)
    if simple(library, "time_unit") != "1ns" or ["1", "pF"] not in [item[2] for item in library if item[0] == "capacitive_load_unit"]:
        raise ValueError("units are not ns and pF")
    templates = {}
    for _, _, arguments, body in groups(library, "lu_table_template"):
        variables = [simple(body, f"variable_{i}") for i in (1, 2) if simple(body, f"variable_{i}")]
        indices = [numbers(item[2][0]) for i in (1, 2) for item in body if item[0] == f"index_{i}"]
        templates[arguments[0]] = (variables, indices)
    cells = groups(library, "cell")
    if [cell[2] for cell in cells] != [[top]]:
        raise ValueError(f"cells {[cell[2] for cell in cells]}, wanted one {top}")
    cell = cells[0][3]
    pins = {}

    def add_pin(name, body, direction):
        arcs = {}
        for _, _, _, timing in groups(body, "timing"):
            kind = simple(timing, "timing_type") or "combinational"
            early = simple(timing, "sdf_cond") is not None
            for table in timing:
                if table[1] == "group" and table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    key = (kind, simple(timing, "related_pin") or "", "early" if early else "late", table[0])
                    if key in arcs:
                        raise ValueError(f"pin {name} has two {' '.join(key)} tables")
                    arcs[key] = table_value(table, templates)
        pins[name] = {"direction": simple(body, "direction") or direction, "clock": simple(body, "clock") == "true", "arcs": arcs}

    for _, _, arguments, body in groups(cell, "pin"):
        add_pin(arguments[0], body, None)
    for _, _, arguments, body in groups(cell, "bus"):
        for _, _, member, member_body in groups(body, "pin"):
            add_pin(member[0], member_body, simple(body, "direction"))
    supplies = {arguments[0]: simple(body, "pg_type") for _, _, arguments, body in groups(cell, "pg_pin")}
    conditions = (float(simple(library, "nom_voltage")), float(simple(library, "nom_temperature")))
    return {"name": library_name, "pins": pins, "supplies": supplies, "conditions": conditions}


def check(arguments):
    design = json.load(open(arguments.design))
    top = design["top"]
    clock_ports = sorted(clock["port"] for clock in design["clocks"])

    interface = read_interface(arguments.interface)
    sources = sorted(bit for port in interface.values() for bit, clock in port["clocks"].items() if clock == "source")
    result("interface:clocks", sources == clock_ports, f"clock sources {', '.join(sources)} in the port table, {', '.join(clock_ports)} in the design")

    # netlists against the interface
    netlist = read_netlist(arguments.netlist, top)
    netlist_bits = port_bits(netlist)
    wrong = [name for name in interface if name not in netlist or
             (netlist[name]["direction"], netlist[name]["width"]) != (interface[name]["direction"], interface[name]["width"])]
    extra = set(netlist) - set(interface)
    result("netlist:ports", not wrong and not extra,
           f"{len(netlist)} ports, {len(netlist_bits)} bits" if not wrong and not extra
           else f"differ from the interface in {listed(wrong)}; not in the interface: {listed(extra) or 'none'}")

    powered = read_netlist(arguments.power_netlist, top)
    supplies = {name: port for name, port in powered.items() if name not in netlist}
    same = all(powered.get(name) == port for name, port in netlist.items())
    result("netlist:supplies", same and len(supplies) >= 2 and all(port["direction"] == "inout" for port in supplies.values()),
           f"with supplies: {', '.join(sorted(supplies)) or 'none'} added as inout" if same else "signal ports differ from the netlist")

    # abstract: pins, edges, layers, obstructions
    macros = read_lef(arguments.lef)
    if list(macros) != [top]:
        raise ValueError(f"LEF macros {list(macros)}, wanted one {top}")
    macro = macros[top]
    result("lef:class", macro.get("class") == ["BLOCK"], f"class {' '.join(macro.get('class', ['none']))}")
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")}
    lef_supplies = {name: pin for name, pin in macro["pins"].items() if name not in lef_signals}
    lef_direction = {name: {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin.get("direction")) for name, pin in lef_signals.items()}
    same_pins("lef:pins", netlist_bits, lef_direction, "signal pins")

    placed = 0
    for name, pin in sorted(lef_signals.items()):
        if port_of(name) not in interface:
            continue
        wanted = interface[port_of(name)]["edge"]
        sides = [edges(shape, macro["size"]) for shape in pin["shapes"]]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if not pin["shapes"] or not all(wanted in side for side in sides):
            found = sorted(set().union(*sides)) if sides else []
            result(f"lef:edge:{name}", False, f"on {' and '.join(found) or 'no edge'}, the interface gives {wanted}")
        elif not set(layers) <= set(SIGNAL_LAYERS):
            result(f"lef:layer:{name}", False, f"on {', '.join(layers)}")
        else:
            placed += 1
    result("lef:edges", placed == len(lef_signals), f"{placed} of {len(lef_signals)} signal pins on their edge and on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    supply_layers = sorted({shape[0] for pin in lef_supplies.values() for shape in pin["shapes"]})
    uses = {name: pin.get("use") for name, pin in lef_supplies.items()}
    result("lef:supplies", sorted(lef_supplies) == sorted(supplies) and supply_layers == [SUPPLY_LAYER] and sorted(uses.values()) == ["GROUND", "POWER"],
           f"{', '.join(f'{name} {use}' for name, use in sorted(uses.items()))} on {', '.join(supply_layers) or 'no layer'}; "
           f"the netlist with supplies has {', '.join(sorted(supplies))}")

    width, height = macro["size"]
    open_layers = [layer for layer in BLOCKED_LAYERS if (0.0, 0.0, width, height) not in macro["obstructions"].get(layer, [])]
    on_chip_layer = [name for name, pin in macro["pins"].items() if any(shape[0] == CHIP_LAYER for shape in pin["shapes"])]
    result("lef:obstructions", not open_layers and CHIP_LAYER not in macro["obstructions"] and not on_chip_layer,
           f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} blocked over the {width} x {height} um die, {CHIP_LAYER} free"
           if not open_layers and CHIP_LAYER not in macro["obstructions"] and not on_chip_layer
           else f"not blocked over the die: {', '.join(open_layers) or 'none'}; on {CHIP_LAYER}: {listed(on_chip_layer) or 'nothing'}")

    # timing views: pins, clocks, supplies, arcs
    views = {}
    for item in arguments.liberty:
        label, path = item.split("=", 1)
        mode, corner = label.split(":")
        view = liberty_view(path, top)
        views[mode, corner] = view
        pins = view["pins"]
        directions = {name: {"input": "in", "output": "out", "inout": "inout"}.get(pin["direction"]) for name, pin in pins.items()}
        same_pins(f"liberty:{label}:pins", netlist_bits, directions, "pins")

        clocks = sorted(name for name, pin in pins.items() if pin["clock"])
        result(f"liberty:{label}:clocks", clocks == clock_ports, f"clock attribute on {', '.join(clocks) or 'no pin'}")

        kinds = {name: "POWER" if kind == "primary_power" else "GROUND" if kind == "primary_ground" else kind for name, kind in view["supplies"].items()}
        result(f"liberty:{label}:supplies", kinds == uses, f"{', '.join(f'{name} {kind}' for name, kind in sorted(kinds.items()))}")

        wanted = CONDITIONS[corner]
        result(f"liberty:{label}:conditions", view["conditions"] == wanted,
               f"{view['conditions'][0]} V, {view['conditions'][1]:g} C in {view['name']}, wanted {wanted[0]} V, {wanted[1]:g} C")

        related_ok = 0
        clocked = 0
        for port in interface.values():
            for bit, clock in port["clocks"].items():
                if clock not in clock_ports or bit not in pins:
                    continue
                clocked += 1
                arcs = pins[bit]["arcs"]
                related = {key[1] for key in arcs}
                if port["direction"] == "out":
                    needed = {key[0] for key in arcs if key[1] == clock} >= {"rising_edge"}
                else:
                    needed = {key[0] for key in arcs if key[1] == clock} >= {"setup_rising", "hold_rising"}
                if related == {clock} and needed:
                    related_ok += 1
                else:
                    result(f"liberty:{label}:related:{bit}", False, f"arcs to {', '.join(sorted(related)) or 'nothing'}, the interface gives {clock}")
        result(f"liberty:{label}:related", related_ok == clocked, f"{related_ok} of {clocked} clocked port bits timed against their own clock only")

    # the slow view is slower, mode by mode
    for mode in sorted({mode for mode, _ in views}):
        if (mode, "slow") not in views or (mode, "fast") not in views:
            result(f"liberty:{mode}:corners", False, "needs a slow and a fast view")
            continue
        slow, fast = views[mode, "slow"]["pins"], views[mode, "fast"]["pins"]
        unpaired = [name for name in slow if set(slow[name]["arcs"]) != set(fast.get(name, {}).get("arcs", {}))]
        result(f"liberty:{mode}:arcs", not unpaired, "both corners have the same arcs" if not unpaired else f"arcs differ on {listed(unpaired)}")
        compared = 0
        faster = []
        for name, pin in slow.items():
            for key, value in pin["arcs"].items():
                if key[0] in CORNER_ARCS and key in fast.get(name, {}).get("arcs", {}):
                    compared += 1
                    if not value > fast[name]["arcs"][key]:
                        faster.append(f"{name} {key[0]} {key[3]} {key[2]}")
        result(f"liberty:{mode}:corners", compared > 0 and not faster,
               f"slow above fast on all {compared} clock-to-output, clock-tree, period and pulse-width arcs" if compared and not faster
               else f"slow not above fast on {listed(faster) or 'no arc compared'}")

    return views


# figures for the integration notes, by port group and clock
def figures(views, interface):
    groups_of = {}
    for name, port in interface.items():
        group = name if name in ("chip_ready", "rst_n", "rst_ring_n") else name.split("_")[0] + "_"
        for bit in bits(name, port["width"]):
            groups_of.setdefault((group, port["direction"]), []).append(bit)
    for (mode, corner), view in sorted(views.items()):
        pins = view["pins"]
        for name in sorted(name for name, pin in pins.items() if pin["clock"]):
            arcs = pins[name]["arcs"]
            print(f"figure {view['name']} {name}: insertion {arcs[('min_clock_tree_path', '', 'late', 'cell_rise')]:.3f}"
                  f" to {arcs[('max_clock_tree_path', '', 'late', 'cell_rise')]:.3f} ns, minimum period"
                  f" {arcs[('minimum_period', name, 'late', 'rise_constraint')]:.3f} ns")
        for (group, direction), members in sorted(groups_of.items()):
            arcs = [(key, value) for bit in members if bit in pins for key, value in pins[bit]["arcs"].items()]
            for clock in sorted({key[1] for key, _ in arcs}):
                delays = [value for key, value in arcs if key[1] == clock and key[0] == "rising_edge"]
                setups = [value for key, value in arcs if key[1] == clock and key[0] == "setup_rising"]
                holds = [value for key, value in arcs if key[1] == clock and key[0] == "hold_rising"]
                if delays:
                    print(f"figure {view['name']} {group} {direction} {clock}: clock to output {min(delays):.3f} to {max(delays):.3f} ns")
                if setups:
                    hold = f"hold at most {max(holds):.3f} ns" if holds else "no hold arc"
                    print(f"figure {view['name']} {group} {direction} {clock}: setup at most {max(setups):.3f} ns, {hold}")


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--interface", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--power-netlist", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", action="append", required=True, help="MODE:CORNER=PATH")
arguments = parser.parse_args()

try:
    views = check(arguments)
    figures(views, read_interface(arguments.interface))
except Exception as error:
    result("views:read", False, f"{type(error).__name__} {error}")

print(f"views: {'FAIL' if failures else 'PASS'}, {failures} failed")
sys.exit(1 if failures else 0)

import re
import sys

WORKLOADS = ("full", "half", "idle")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ALL_GROUPS = CELL_GROUPS + ("Macro", "Pad", "Total")
FILE_ORIGINS = ("saif", "vcd")
ORIGINS = FILE_ORIGINS + ("input", "unannotated")

# limits of the specification, and the share of pins that the activity file must reach
IDLE_LIMIT = 0.15
HALF_LIMIT = 0.40
GATED_LIMIT = 0.90
ANNOTATED_LIMIT = 0.95

# the timer sums power in single precision
TOLERANCE = 1e-3

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
HEADER = re.compile(r"^(workload (\w+)|clock gating)$")
WINDOW = re.compile(rf"^ACTIVITY window (\w+) (open|closed) at ({NUMBER}) ns$")
ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})%$")
ORIGIN = re.compile(r"^(\w+)\s+(\d+)$")
TABLE_TEXT = re.compile(rf"^(Group\s+Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+|(?:{NUMBER}%\s*)+"
                        r"|Annotated \d+ pin activities\.)$")
GATE = re.compile(r"^gate cell (\w+) instances (\d+)$")
COUNT = re.compile(r"^(flops|gated|spare flops|used spare flops) (\d+)$")
UNGATED = re.compile(r"^ungated (\d+) (.+)$")


class Failed(Exception):
    pass


def split_sections(lines):
    sections = {}
    name = None
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        header = HEADER.match(text)
        if header:
            name = header.group(2) or "clock gating"
            if name in sections:
                raise Failed(f"line {number}: section {name} appears twice")
            if name != "clock gating" and name not in WORKLOADS:
                raise Failed(f"line {number}: unknown workload {name}")
            sections[name] = []
        elif text and name is None:
            raise Failed(f"line {number} stands before any section: {text}")
        elif text:
            sections[name].append((number, text))
    for name in WORKLOADS + ("clock gating",):
        if name not in sections:
            raise Failed(f"section {name} is missing")
    return sections


def read_workload(name, lines, period_ns):
    groups = {}
    origins = {}
    window = {}
    for number, text in lines:
        row = ROW.match(text)
        origin = ORIGIN.match(text)
        edge = WINDOW.match(text)
        if row and row.group(1) in ALL_GROUPS:
            if row.group(1) in groups:
                raise Failed(f"line {number}: {name} has two {row.group(1)} rows")
            internal, switching, leakage, total = (float(value) for value in row.group(2, 3, 4, 5))
            if abs(internal + switching + leakage - total) > TOLERANCE * abs(total) + 1e-12:
                raise Failed(f"line {number}: {name} {row.group(1)} does not add up")
            groups[row.group(1)] = total
        elif origin and origin.group(1) in ORIGINS:
            origins[origin.group(1)] = int(origin.group(2))
        elif edge:
            if window.setdefault("name", edge.group(1)) != edge.group(1):
                raise Failed(f"line {number}: workload {name} has windows {window['name']} and {edge.group(1)}")
            window[edge.group(2)] = float(edge.group(3))
        elif not TABLE_TEXT.match(text):
            raise Failed(f"line {number} of workload {name} can't be parsed: {text}")

    missing = [group for group in ALL_GROUPS if group not in groups]
    if missing:
        raise Failed(f"workload {name} has no {', '.join(missing)} row")
    if not any(origin in origins for origin in FILE_ORIGINS) or "unannotated" not in origins:
        raise Failed(f"workload {name} has no annotation counts")
    if "open" not in window or "closed" not in window or window["closed"] <= window["open"]:
        raise Failed(f"workload {name} has no activity window")

    cells = sum(groups[group] for group in CELL_GROUPS)
    if abs(groups["Total"] - groups["Macro"] - groups["Pad"] - cells) > TOLERANCE * groups["Total"]:
        raise Failed(f"workload {name}: the groups do not add up to the total")
    if cells <= 0:
        raise Failed(f"workload {name} has no standard-cell power")
    pins = sum(origins.values())
    return {
        "groups": groups,
        "cells": cells,
        "annotated": sum(origins.get(origin, 0) for origin in FILE_ORIGINS) / pins,
        "pins": pins,
        "window": window,
        "cycles": (window["closed"] - window["open"]) / period_ns,
    }


def read_gating(lines):
    figures = {}
    ungated = []
    for number, text in lines:
        gate = GATE.match(text)
        count = COUNT.match(text)
        group = UNGATED.match(text)
        if gate:
            figures["gate"] = (gate.group(1), int(gate.group(2)))
        elif count:
            figures[count.group(1)] = int(count.group(2))
        elif group:
            ungated.append((int(group.group(1)), group.group(2)))
        else:
            raise Failed(f"line {number} of clock gating can't be parsed: {text}")
    if any(name not in figures for name in ("flops", "gated", "spare flops", "gate")):
        raise Failed("clock gating lacks the flop, gated, spare flop or gate cell count")
    if figures["flops"] <= 0 or figures["gated"] + sum(count for count, _ in ungated) != figures["flops"]:
        raise Failed("clock gating: gated and ungated flops do not add up to the flops")
    figures["ungated"] = ungated
    return figures


def judge(raw_path, period_ns):
    with open(raw_path) as raw:
        sections = split_sections(raw.readlines())
    workloads = {name: read_workload(name, sections[name], period_ns) for name in WORKLOADS}
    gating = read_gating(sections["clock gating"])

    lines = ["Standard-cell power from gate-level activity, typical corner, SRAMs not counted", ""]
    lines.append(f"{'workload':10}{'window':12}{'cycles':>7}{'sequential':>12}{'combinational':>15}{'clock':>9}"
                 f"{'cells':>9}{'annotated':>11}")
    lines.append(f"{'':29}{'mW':>12}{'mW':>15}{'mW':>9}{'mW':>9}")
    for name in WORKLOADS:
        figures = workloads[name]
        groups = figures["groups"]
        lines.append(f"{name:10}{figures['window']['name']:12}{figures['cycles']:7.0f}"
                     f"{groups['Sequential'] * 1e3:12.3f}{groups['Combinational'] * 1e3:15.3f}"
                     f"{groups['Clock'] * 1e3:9.3f}{figures['cells'] * 1e3:9.3f}{figures['annotated']:11.1%}")

    full = workloads["full"]["cells"]
    checks = [
        ("idle / full", workloads["idle"]["cells"] / full, "<=", IDLE_LIMIT),
        ("half / full", workloads["half"]["cells"] / full, "<=", HALF_LIMIT),
        ("gated flops", gating["gated"] / gating["flops"], ">=", GATED_LIMIT),
    ]
    checks += [(f"annotated {name}", workloads[name]["annotated"], ">=", ANNOTATED_LIMIT) for name in WORKLOADS]
    lines += ["", f"{'check':16}{'measured':>10}{'limit':>10}  result"]
    failures = []
    for label, value, relation, limit in checks:
        passed = value <= limit if relation == "<=" else value >= limit
        if not passed:
            failures.append(label)
        lines.append(f"{label:16}{value:10.2%}{relation:>5}{limit:5.0%}  {'PASS' if passed else 'FAIL'}")

    cell, gates = gating["gate"]
    lines += ["", f"{gating['gated']} of {gating['flops']} flops are clocked through a {cell} gate ({gates} gates)."]
    for count, group in gating["ungated"]:
        lines.append(f"  ungated {count:5} {group}")
    lines.append(f"{gating['spare flops']} spare flops, whose clocks are tied low, are not counted.")
    if "used spare flops" in gating:
        lines.append(f"{gating['used spare flops']} used spare flops are counted with the flops.")
    lines += ["", f"power: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}"]
    return lines, not failures


def main(raw_path, report_path, period_ns):
    try:
        lines, passed = judge(raw_path, float(period_ns))
    except (Failed, OSError, ValueError) as error:
        lines, passed = [f"power: FAIL {error}"], False
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: power_check.py RAW REPORT PERIOD_NS", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))

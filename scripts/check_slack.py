import math
import re
import sys

report_path, pending_path, key = sys.argv[1], sys.argv[2], sys.argv[3]

figures = {}
with open(report_path) as report:
    for line in report:
        match = re.match(r"(worst slack max|worst slack min|tns max)\s+(-?\d+(\.\d+)?)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))

missing = {"worst slack max", "tns max"} - figures.keys()
if missing:
    print(f"FAIL {key}: no {', '.join(sorted(missing))} in {report_path}")
    sys.exit(1)

listed = False
with open(pending_path) as pending:
    for line in pending:
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            listed = True

worst = figures["worst slack max"]
total = figures["tns max"]
hold = figures.get("worst slack min")
# a report rounded to two digits prints a slack of -0.001 as -0.00
failing = math.copysign(1, worst) < 0 or (hold is not None and math.copysign(1, hold) < 0)
summary = f"setup slack {worst:.3f} ns, TNS {total:.3f} ns"
if hold is not None:
    summary += f", hold slack {hold:.3f} ns"
if failing and not listed:
    print(f"FAIL {key}: {summary}, not listed in {pending_path}")
    sys.exit(1)

state = "listed as pending" if failing else "met"
print(f"PASS {key}: {summary}, {state}")

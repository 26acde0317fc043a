import math
import re
import sys

if len(sys.argv) != 5:
    print("usage: check_slack.py CONFIGURATION REPORT PENDING KEY", file=sys.stderr)
    sys.exit(2)
configuration, report_path, pending_path, key = sys.argv[1:5]
key = f"{configuration}.{key}"

# least setup and hold slack in ns, by configuration
RELEASE_1_1 = {"setup": 0.0, "hold": 0.0}
TARGETS = {
    "cck_rsse": RELEASE_1_1,
    "cck_rsse_eco": RELEASE_1_1,
    "cck_rsse_compact": RELEASE_1_1,
    "cck_rsse_compact_eco": RELEASE_1_1,
}

if configuration not in TARGETS:
    print(f"FAIL {key}: no slack targets for {configuration}")
    sys.exit(1)
target = TARGETS[configuration]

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


# a report rounded to two digits prints a slack of -0.001 as -0.00
def below(value, limit):
    return value < limit or (value == limit and math.copysign(1, value) < 0)


worst = figures["worst slack max"]
total = figures["tns max"]
hold = figures.get("worst slack min")
failing = below(worst, target["setup"]) or (hold is not None and below(hold, target["hold"]))
summary = f"setup slack {worst:.3f} ns, TNS {total:.3f} ns"
if hold is not None:
    summary += f", hold slack {hold:.3f} ns"
if failing and not listed:
    print(f"FAIL {key}: {summary}, not listed in {pending_path}")
    sys.exit(1)

state = "listed as pending" if failing else "met"
print(f"PASS {key}: {summary}, {state}")

import re
import sys

if len(sys.argv) != 5:
    print("usage: clock_tree_check.py CONFIGURATION TREE_REPORT POWER_REPORT PENDING", file=sys.stderr)
    sys.exit(2)
configuration, tree_path, power_path, pending_path = sys.argv[1:5]

# targets by configuration, each with the key that lists a miss
RELEASE_1_1 = (
    ("clock_tree_buffers", "buffers and inverters", 3000),
    ("clock_tree_levels", "levels from the clock pin to any register", 16),
    ("clock_tree_mean", "mean register insertion (ns)", 2.2),
    ("clock_tree_spread", "latest minus earliest insertion (ns)", 0.6),
    ("clock_power_full", "full", 9.0),
    ("clock_power_idle", "idle", 0.9),
)
TARGETS = {
    "cck_rsse": RELEASE_1_1,
    "cck_rsse_eco": RELEASE_1_1,
    "cck_rsse_compact": RELEASE_1_1,
    "cck_rsse_compact_eco": RELEASE_1_1,
}

if configuration not in TARGETS:
    print(f"FAIL {configuration}: no clock tree targets for this configuration")
    sys.exit(1)

figures = {}
with open(tree_path) as report:
    for line in report:
        match = re.match(r"^(\S.*?)\s{2,}(-?\d+(?:\.\d+)?)$", line.rstrip())
        if match:
            figures[match.group(1)] = float(match.group(2))

# clock column of the power report, in mW
with open(power_path) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 8 and fields[0] in ("full", "half", "idle") and fields[7].endswith("%"):
            figures[fields[0]] = float(fields[5])

listed = set()
with open(pending_path) as pending:
    for line in pending:
        fields = line.split(None, 1)
        if fields:
            listed.add(fields[0])

failed = False
for key, figure, limit in TARGETS[configuration]:
    key = f"{configuration}.{key}"
    if figure not in figures:
        print(f"FAIL {key}: no '{figure}' in the reports")
        failed = True
        continue
    value = figures[figure]
    if value <= limit:
        print(f"PASS {key}: {value:g} (at most {limit:g})")
    elif key in listed:
        print(f"PASS {key}: {value:g} (at most {limit:g}), listed as pending")
    else:
        print(f"FAIL {key}: {value:g} (at most {limit:g}), not listed in {pending_path}")
        failed = True

sys.exit(1 if failed else 0)

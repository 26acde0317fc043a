import re
import sys

COLUMNS = 12
ROWS = 12

report_path, def_path = sys.argv[1], sys.argv[2]

die = None
units = None
with open(def_path) as layout:
    for line in layout:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
            break
if die is None:
    sys.exit(f"congestion map: no DIEAREA in {def_path}")

# tracks over the adjusted capacity, summed over the gcell edges of each tile
over = [[0] * COLUMNS for _ in range(ROWS)]
edges = 0
comment = None
with open(report_path) as report:
    for line in report:
        text = line.strip()
        match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", text)
        if match:
            comment = int(match.group(3))
            continue
        match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
        if match:
            if comment is None:
                sys.exit(f"congestion map: a box without its figures in {report_path}")
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            column = min(COLUMNS - 1, int(((x1 + x2) / 2 - die[0]) / (die[2] - die[0]) * COLUMNS))
            row = min(ROWS - 1, int(((y1 + y2) / 2 - die[1]) / (die[3] - die[1]) * ROWS))
            over[row][column] += comment
            edges += 1
            comment = None
        elif text and not text.startswith(("violation type:", "srcs:")):
            sys.exit(f"congestion map: line not understood in {report_path}: {text}")

print(f"tracks over the adjusted capacity by tile, {edges} gcell edges, {COLUMNS} by {ROWS} tiles, north row first")
for row in reversed(over):
    print(" ".join(f"{value:4d}" for value in row))

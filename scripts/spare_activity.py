import sys

PREFIX = "spare_"

vcd_path, expected = sys.argv[1], int(sys.argv[2])

# the variables of the spare cells and of their tie nets, by identifier
spare_codes = {}
scopes = []
changes = {}
in_header = True
dump_start = None
time = None
with open(vcd_path) as vcd:
    for line in vcd:
        # scalar changes, most of the file, without splitting the line
        if not in_header and line[0] in "01xzXZ":
            code = line[1:].rstrip()
            if code in spare_codes:
                changes.setdefault(code, []).append((time, line[0]))
            continue
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = words[4].lstrip("\\")
                if name.startswith(PREFIX) or any(scope.lstrip("\\").startswith(PREFIX) for scope in scopes):
                    spare_codes.setdefault(words[3], f"{'.'.join(scopes[1:])}.{name}".lstrip("."))
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        # values before the first time step after the initial dump are the start values
        if words[0].startswith("#"):
            dump_start = dump_start if dump_start is not None else int(words[0][1:])
            time = int(words[0][1:])
            continue
        if words[0] in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
            continue
        token = words[0]
        if token[0] in "bBrR":
            code = words[1] if len(words) > 1 else None
            value = token[1:]
        else:
            code = token[1:]
            value = token[0]
        if code in spare_codes:
            changes.setdefault(code, []).append((time if dump_start is not None else None, value))

if in_header:
    print(f"spare activity: FAIL, {vcd_path} has no end of its definitions")
    sys.exit(1)
if len(spare_codes) < expected:
    print(f"spare activity: FAIL, {len(spare_codes)} signals of spare cells in {vcd_path}, at least {expected} expected")
    sys.exit(1)

# the first value of each signal sets it; any later, different value is a change
toggles = {}
for code, values in changes.items():
    times = [time for (time, value), (_, previous) in zip(values[1:], values) if value != previous]
    if times:
        toggles[code] = times
if toggles:
    for code, times in sorted(toggles.items(), key=lambda item: spare_codes[item[0]])[:10]:
        print(f"  {spare_codes[code]} changes {len(times)} times, first at {times[0]}")
    print(f"spare activity: FAIL, {len(toggles)} of {len(spare_codes)} signals of spare cells change in the window")
    sys.exit(1)
print(f"spare activity: PASS, none of {len(spare_codes)} signals of spare cells changes in the window")

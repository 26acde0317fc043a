import sys

from used_spares import read_used_spares

PREFIX = "spare_"

if len(sys.argv) not in (3, 4):
    print("usage: spare_activity.py VCD EXPECTED [USED_SPARES]", file=sys.stderr)
    sys.exit(2)
vcd_path, expected = sys.argv[1], int(sys.argv[2])
used = {}
if len(sys.argv) == 4:
    try:
        used = read_used_spares(sys.argv[3])
    except ValueError as error:
        print(f"spare activity: FAIL, {error}")
        sys.exit(1)


# the used spare that a variable belongs to, by the first name on its path that starts like a spare's,
# which may be a net named after the cell
def used_owner(path):
    first = next(name for name in path if name.startswith(PREFIX))
    for cell in used:
        if first == cell or first.startswith(cell + "_"):
            return cell
    return None


# the variables of the spare cells and of their tie nets, by identifier. Those that only used spares have
# are logic, and one that an unused spare shares with a used one stays a spare's.
spare_codes = {}
used_codes = {}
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
                path = [scope.lstrip("\\") for scope in scopes] + [name]
                if any(part.startswith(PREFIX) for part in path):
                    owner = used_owner(path)
                    if owner is None:
                        spare_codes.setdefault(words[3], f"{'.'.join(scopes[1:])}.{name}".lstrip("."))
                    else:
                        used_codes.setdefault(words[3], owner)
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

# every used spare shows in the dump, and its signals lower the count expected of the others
if used:
    silent = sorted(set(used) - set(used_codes.values()))
    if silent:
        print(f"spare activity: FAIL, {len(silent)} used spares have no signal in {vcd_path}, such as {silent[0]}")
        sys.exit(1)
    used_codes = {code: owner for code, owner in used_codes.items() if code not in spare_codes}
    expected -= len(used_codes)
    unused = "unused "
    used_text = f", {len(used_codes)} signals of {len(used)} used spare cells judged as logic"
else:
    unused = used_text = ""
if len(spare_codes) < expected:
    print(f"spare activity: FAIL, {len(spare_codes)} signals of {unused}spare cells in {vcd_path}, at least {expected} expected{used_text}")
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
    print(f"spare activity: FAIL, {len(toggles)} of {len(spare_codes)} signals of {unused}spare cells change in the window{used_text}")
    sys.exit(1)
print(f"spare activity: PASS, none of {len(spare_codes)} signals of {unused}spare cells changes in the window{used_text}")

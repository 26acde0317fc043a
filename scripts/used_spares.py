import os
import re

SPARE_NAME = re.compile(r"^spare_\d+_\d+_[a-z0-9]+$")


# The metal-only change's list of the spares it used: one line a cell, <instance> <cell> <x_um> <y_um>
# <function>, and # for a comment. A list that is missing, empty or unreadable raises ValueError.
def read_used_spares(path):
    if not path:
        raise ValueError("no list of used spares given")
    if not os.path.isfile(path):
        raise ValueError(f"the list of used spares {path} does not exist")
    used = {}
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 5:
                raise ValueError(f"{path} line {number}: wanted <instance> <cell> <x_um> <y_um> <function>")
            instance, cell, x, y = fields[:4]
            if not SPARE_NAME.match(instance):
                raise ValueError(f"{path} line {number}: {instance} is not named spare_<column>_<row>_<member>")
            if instance in used:
                raise ValueError(f"{path} line {number}: {instance} listed twice")
            try:
                used[instance] = (cell, float(x), float(y), " ".join(fields[4:]))
            except ValueError:
                raise ValueError(f"{path} line {number}: {x} {y} is no place in um") from None
    if not used:
        raise ValueError(f"the list of used spares {path} lists no cell")
    return used

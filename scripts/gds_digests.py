import hashlib
import os
import re
import sys

import pya

# A layer's digest covers the top cell's own shapes on it and every instance whose cell has shapes on it,
# by cell name and placement, with the digest of that cell's own content on the layer. Two layouts of the
# same cell library therefore agree on a layer exactly when their shapes on it agree, and a moved,
# swapped, added or removed cell changes every layer that the cell draws.

properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
layer_names = {}
with open(properties) as file:
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", file.read()):
        layer_names.setdefault(source.strip(), name.strip())

layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()

layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    number = f"{info.layer}/{info.datatype}"
    layers[index] = layer_names.get(number, "unnamed") + " " + number


def shape_text(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    return "polygon " + str(shape.polygon)


def placement(instance):
    array = instance.cell_inst
    text = instance.cell.name + " " + str(array.cplx_trans if array.is_complex() else array.trans)
    if array.is_regular_array():
        text += f" {array.a} {array.b} {array.na} {array.nb}"
    return text


def hashed(items):
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()


cell_digests = {}


def cell_digest(cell, layer):
    key = (cell.cell_index(), layer)
    if key not in cell_digests:
        items = [shape_text(shape) for shape in cell.shapes(layer).each()]
        for instance in cell.each_inst():
            child = cell_digest(instance.cell, layer)
            if child is not None:
                items.append(placement(instance) + " " + child)
        cell_digests[key] = hashed(items) if items else None
    return cell_digests[key]


# the top cell in one pass over its instances
rows = {layer: [shape_text(shape) for shape in top.shapes(layer).each()] for layer in layers}
child_layers = {}
for instance in top.each_inst():
    child = instance.cell
    if child.cell_index() not in child_layers:
        child_layers[child.cell_index()] = [
            (layer, digest) for layer in layers if (digest := cell_digest(child, layer)) is not None
        ]
    if child_layers[child.cell_index()]:
        where = placement(instance)
        for layer, digest in child_layers[child.cell_index()]:
            rows[layer].append(where + " " + digest)

digests = {layers[layer]: (len(items), hashed(items)) for layer, items in rows.items() if items}

# write the table, or compare with a committed one
if "write_path" in globals():
    with open(write_path, "w") as file:
        file.write(f"# layer digests of {top.name}, written by scripts/gds_digests.py\n")
        if "note" in globals():
            file.write(f"# {note}\n")
        for name in sorted(digests, key=lambda name: [int(part) for part in name.split()[-1].split("/")]):
            count, digest = digests[name]
            file.write(f"{name}\t{count}\t{digest}\n")
    print(f"gds_digests: {len(digests)} layers of {top.name} written to {write_path}")
    sys.exit(0)

committed = {}
with open(against) as file:
    for line in file:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            print(f"gds_digests: unread line in {against}: {line.rstrip()}")
            sys.exit(2)
        committed[fields[0]] = (int(fields[1]), fields[2])
if not committed:
    print(f"gds_digests: no digests in {against}")
    sys.exit(2)

allowed_masks = set(allowed.split()) if "allowed" in globals() else set()
changed_masks = set()
failed = False
lines = []
for name in sorted(set(committed) | set(digests), key=lambda name: [int(part) for part in name.split()[-1].split("/")]):
    mask = name.split(".")[0]
    before = committed.get(name)
    after = digests.get(name)
    if before == after:
        lines.append(f"same     {name}")
        continue
    changed_masks.add(mask)
    verdict = "allowed" if mask in allowed_masks else "CHANGED"
    failed |= verdict == "CHANGED"
    lines.append(f"{verdict}  {name}  items {before[0] if before else 0} -> {after[0] if after else 0}")

masks = [mask for mask in dict.fromkeys(name.split(".")[0] for name in sorted(committed, key=lambda name: [int(part) for part in name.split()[-1].split("/")])) if mask in changed_masks]
masks += sorted(changed_masks - set(masks))
lines.append(f"changed masks: {' '.join(masks) if masks else 'none'}")
lines.append(f"gds_digests: {'FAIL' if failed else 'PASS'} {top.name} against {against}")
output = "\n".join(lines) + "\n"
if "report" in globals():
    with open(report, "w") as file:
        file.write(output)
print(output, end="")
sys.exit(1 if failed else 0)

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros
]

# the platform's reader settings, with its layer map and the LEF files given by full path,
# since a technology file's own paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

design = pya.Layout()
design.read(def_path, options)
top = design.top_cell()

# cell layouts from the kit
library = pya.Layout()
for path in gds_files:
    library.read(path)

# each cell of the design takes the kit's layout in place of its abstract, vias aside
missing = []
for cell in list(design.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if not library.has_cell(cell.name):
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(library.cell(library.cell_by_name(cell.name)))

if missing:
    print("def_to_gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

design.write(gds_path)
print(f"def_to_gds: {top.name} with {design.cells()} cells written to {gds_path}")

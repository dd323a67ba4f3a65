# are: GDS from the final DEF: klayout -zz -rd def_file=DEF -rd out=GDS -r flow/are/gds.py
import glob
import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "sky130hd")
top_name = "are"

# Views
# The LEF paths are given absolute, since the platform's technology file names them relative to the DEF.
lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
] + sorted(glob.glob(os.path.abspath("build/views/*.lef")))
gds_files = [
    os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "gds", "sky130_sram_1kbyte_1rw1r_32x256_8.gds"),
    os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "gds", "sky130_sram_2kbyte_1rw1r_32x512_8.gds"),
]
for path in lef_files + gds_files:
    if not os.path.exists(path):
        sys.exit(f"gds: {path} is missing")

technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# The DEF's obstructions (the keep-outs over the SRAMs, flow/lib/route.tcl) guide the router only and are no
# layout.
options.lefdef_config.produce_blockages = False

# DEF, with every cell emptied for its GDS
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Top cell alone, without the libraries' unused cells
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

# Port labels
# Each port's name is copied from its pin shape to the label datatype of its layer, where the extractor
# reads port names.
labels = 0
for layer_index in final.layer_indexes():
    info = final.get_info(layer_index)
    if info.datatype != 16:
        continue
    label_layer = final.layer(info.layer, 5)
    existing = {shape.text.string for shape in top.shapes(label_layer).each(pya.Shapes.STexts)}
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        if shape.text.string not in existing:
            top.shapes(label_layer).insert(shape.text)
            existing.add(shape.text.string)
    labels += len(existing)
if labels == 0:
    print("gds: no port labels")
    errors += 1

if errors:
    sys.exit(f"gds: {errors} errors")
final.write(out)
print(f"gds: {out} written, {labels} port labels, {sum(1 for _ in final.each_cell())} cells")

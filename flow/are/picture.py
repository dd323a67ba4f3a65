# are: picture of a boxes file from route.tcl: klayout -zz -r flow/are/picture.py -rd boxes=F -rd out=P.png
import os
import tempfile

import pya

width = int(globals().get("width", "700"))

# Colors by kind, drawn in this order
colors = {
    "macro": 0xa0a0a0, "cell": 0x606060, "transform": 0x2060d0, "correlate": 0x20a040, "control": 0xd07020,
    "overflow1": 0xf0e000, "overflow2": 0xf0a000, "overflow3": 0xe05000, "overflow4": 0xc00000,
    "eco": 0xe00000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("are")
numbers = {kind: index + 1 for index, kind in enumerate(colors)}
indexes = {kind: layout.layer(numbers[kind], 0) for kind in colors}
die = None
with open(boxes) as source:
    for line in source:
        kind, *values = line.split()
        box = pya.DBox(*[float(value) for value in values[:4]])
        if kind == "die":
            die = box
        elif kind in indexes:
            top.shapes(indexes[kind]).insert(box)

path = os.path.join(tempfile.mkdtemp(), "boxes.gds")
layout.write(path)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, False)
view.max_hier()
for kind in colors:
    props = pya.LayerPropertiesNode()
    props.source = f"{numbers[kind]}/0"
    props.fill_color = colors[kind]
    props.frame_color = colors[kind]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
# An optional window (-rd window=x0,y0,x1,y1 in um) shows a part of the die; -rd window=eco shows the box
# round the ECO's new cells with a margin of margin um (100 unless given).
area = die.enlarged(10, 10)
if "window" in globals() and window == "eco":
    eco_box = pya.DBox()
    for shape in top.shapes(indexes["eco"]).each():
        eco_box += shape.dbox
    if eco_box.empty():
        raise RuntimeError(f"picture: {boxes} holds no eco boxes")
    area = eco_box.enlarged(float(globals().get("margin", "100")), float(globals().get("margin", "100")))
elif "window" in globals():
    area = pya.DBox(*[float(value) for value in window.split(",")])
view.zoom_box(area)
height = int(width * area.height() / area.width())
view.save_image(out, width, height)
print(f"picture: {out}, {width} x {height}")

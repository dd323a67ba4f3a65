# Picture of a boxes file from scripts/place_report.tcl, drawn by klayout -zz
import pya

width = int(globals().get("width", "900"))
shown = globals().get("kinds", "macro,transform,correlate,control,cell,blockage,soft,area").split(",")

# Colors by kind, the first drawn on top
colors = {
    "area": 0x000000, "transform": 0x2060d0, "correlate": 0x20a040, "control": 0xd07020, "cell": 0x606060,
    "macro": 0xa0a0a0, "soft": 0xe0a0a0, "blockage": 0xc00000,
    "overflow1": 0xf0e000, "overflow2": 0xf0a000, "overflow3": 0xe05000, "overflow4": 0xc00000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("are")
layers = {}
die = None
with open(boxes) as source:
    for line in source:
        kind, *values = line.split()
        box = pya.DBox(*[float(value) for value in values[:4]])
        if kind == "die":
            die = box
        if kind not in shown or kind not in colors:
            continue
        if kind not in layers:
            number = len(layers) + 1
            layers[kind] = (number, layout.layer(pya.LayerInfo(number, 0, kind)))
        top.shapes(layers[kind][1]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().top_cell().cell_index(), 0)
for kind in colors:
    if kind not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{layers[kind][0]}/0@1"
    props.fill_color = colors[kind]
    props.frame_color = colors[kind]
    props.dither_pattern = 1 if kind in ("area", "macro") else 0
    props.width = 2 if kind == "area" else 1
    view.insert_layer(view.end_layers(), props)

view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_box(die.enlarged(10, 10))
height = int(width * (die.height() + 20) / (die.width() + 20))
view.save_image(out, width, height)
print(f"layout_image: {out}, {width} x {height}")

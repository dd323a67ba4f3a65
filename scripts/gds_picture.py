# Picture of the routed GDS: klayout -zz -r scripts/gds_picture.py -rd gds=F -rd out=P.png
import pya

width = int(globals().get("width", "700"))

# sky130 drawing layers of the routing metals, lowest first
metals = [
    ("met1", 68, 20, 0x3060c0), ("met2", 69, 20, 0xc03070), ("met3", 70, 20, 0x30a060),
    ("met4", 71, 20, 0xc08020), ("met5", 72, 20, 0x8040c0),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.min_hier_levels = 0
view.max_hier_levels = 1
for name, layer, datatype, color in metals:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox_per_layer(layout.find_layer(72, 20))
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"gds_picture: {out}, {width} x {height}")

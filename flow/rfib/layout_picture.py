# Layout picture from the rectangles that layout_picture.tcl writes
# klayout -b -r layout_picture.py -rd rects=RECTS -rd png=PNG
import pya

colors = {
    "die": 0x000000,
    "macro": 0x4060c0,
    "blockage": 0xe03030,
    "tap": 0xb0b0b0,
    "cell": 0x30a030,
    "pin": 0xe0a000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colors)}

with open(rects) as handle:
    for line in handle:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        if kind == "pin":
            # pins are a few tens of nanometres, so they are drawn 1 um wide
            x1, y1, x2, y2 = x1 - 500, y1 - 500, x2 + 500, y2 + 500
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    kind = node.source_name
    node.fill_color = colors[kind]
    node.frame_color = colors[kind]
    node.dither_pattern = 1 if kind in ("die", "macro", "blockage") else 0
    node.width = 2 if kind in ("die", "macro") else 1
    view.set_layer_properties(layer, node)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1100)

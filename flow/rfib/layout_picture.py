# Layout picture of a level, logic coloured by module, from layout_picture.tcl
# klayout -b -r layout_picture.py -rd rects=RECTS -rd png=PNG [-rd width=PIXELS] [-rd level=lane]
import pya

# module groups, in legend order
try:
    level
except NameError:
    level = "top"
if level == "lane":
    groups = [
        ("histogram banks", 0x9467bd, ["g_bank"]),
        ("search", 0xd62728, ["u_search"]),
        ("normalizers", 0x2ca02c, ["u_normalizer_x", "u_normalizer_y"]),
        ("binners, state, control", 0xff7f0e, ["u_binner_x", "u_binner_y", "u_state", "u_control"]),
        ("clock tree", 0x17becf, ["clkbuf", "clkload", "delaybuf"]),
        ("hold buffers", 0x8c564b, ["hold"]),
        ("spare cells", 0xff00ff, ["spare"]),
        ("spares used by the ECO", 0x0000ff, ["spare_used"]),
        ("other flow buffers", 0xbcbd22, []),
    ]
else:
    groups = [
        ("stream_in", 0x1f77b4, ["u_stream_in", "u_beat_delay", "lane"]),
        ("zero_dm, burst_detect", 0xff7f0e, ["u_zero_dm", "u_burst_detect"]),
        ("spectrum_buffer", 0x9467bd, ["u_spectrum_buffer"]),
        ("stream_out", 0x2ca02c, ["u_stream_out"]),
        ("ring, syncs, resets", 0xd62728,
         ["u_ring_node", "u_config_sync", "u_status_sync", "u_core_status", "u_core_reset", "u_ring_reset"]),
        ("clock tree", 0x17becf, ["clkbuf", "clkload", "delaybuf"]),
        ("hold buffers", 0x8c564b, ["hold"]),
        ("spare cells", 0xff00ff, ["spare"]),
        ("other flow buffers", 0x7f7f7f, []),
    ]
group_of = {name: label for label, _, names in groups for name in names}
colors = {label: color for label, color, _ in groups}
colors.update({"die": 0x000000, "lanes": 0xe8e8e8, "macro": 0xc8d0e0, "keep-out": 0xe03030,
               "pin": 0x000000, "text": 0x000000})

try:
    width
except NameError:
    width = "800"
image_width = int(width)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colors)}

with open(rects) as handle:
    lines = [line.split() for line in handle]
die = next([int(value) for value in corners] for kind, name, *corners in lines if kind == "die")

for kind, name, *corners in lines:
    x1, y1, x2, y2 = (int(value) for value in corners)
    box = pya.Box(x1, y1, x2, y2)
    if kind == "die":
        top.shapes(layers["die"]).insert(box)
    elif kind == "macro" and name.startswith("u_lane"):
        top.shapes(layers["lanes"]).insert(box)
        label = pya.Text(name, pya.Trans(pya.Trans.R0, box.center().x, box.center().y))
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        top.shapes(layers["text"]).insert(label)
    elif kind == "macro":
        top.shapes(layers["macro"]).insert(box)
    elif kind == "blockage":
        top.shapes(layers["keep-out"]).insert(box)
    elif kind == "pin":
        # pins are a few tens of nanometres, so they are drawn 2 um wide
        top.shapes(layers["pin"]).insert(box.enlarged(1000, 1000))
    elif name == "spare":
        # a spare cell is one row high, so it is drawn 1 um taller to be seen
        top.shapes(layers["spare cells"]).insert(box.enlarged(0, 500))
    elif name == "spare_used":
        top.shapes(layers["spares used by the ECO"]).insert(box.enlarged(1500, 1500))
    else:
        top.shapes(layers[group_of.get(name, "other flow buffers")]).insert(box)

# legend under the die
columns = 3
step_x = (die[2] - die[0]) // columns
for index, (label, _, _) in enumerate(groups):
    x = die[0] + (index % columns) * step_x
    y = die[1] - 16000 - (index // columns) * 16000
    top.shapes(layers[label]).insert(pya.Box(x, y, x + 9000, y + 9000))
    text = pya.Text(label, pya.Trans(pya.Trans.R0, x + 13000, y + 4500))
    text.valign = pya.Text.VAlignCenter
    top.shapes(layers["text"]).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    kind = node.source_name
    node.fill_color = colors[kind]
    node.frame_color = 0x606060 if kind in ("lanes", "macro") else colors[kind]
    node.dither_pattern = 1 if kind in ("die", "keep-out") else 0
    node.width = 1
    if kind == "text":
        # the frame colour would mark each text origin with a dot
        node.frame_color = 0xffffff
    view.set_layer_properties(layer, node)
    layer.next()
view.max_hier()
view.zoom_fit()
# zoom_fit leaves a border of a few percent, which the height allows for
bounds = top.bbox()
image_height = int(image_width * bounds.height() / bounds.width() * 1.04)
view.save_image(png, image_width, image_height)

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 400

colors = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
          "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]


# group each cell by its top-level instance; the largest groups get colours
rows = [line.split() for line in open(boxes_file)]
counts = {}
for kind, name, *coords in rows:
    if kind == "cell":
        counts[name] = counts.get(name, 0) + 1
named = sorted(counts, key=counts.get, reverse=True)[:len(colors)]

die = None
for kind, name, *coords in rows:
    box = db.DBox(*map(float, coords))
    if kind == "die":
        die = box
        key = "die"
    elif kind == "cell":
        key = name if name in named else "other"
    else:
        key = kind
    top.shapes(layer_for(key)).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for key, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    if key == "die":
        props.fill_color = 0xf4f4f4
        props.frame_color = 0x000000
        props.dither_pattern = 0
    elif key == "macro":
        props.fill_color = 0x404040
        props.frame_color = 0x000000
        props.dither_pattern = 0
    elif key == "pin":
        props.fill_color = 0xd00000
        props.frame_color = 0xd00000
        props.dither_pattern = 0
    elif key == "other":
        props.fill_color = 0xc8c8c8
        props.frame_color = 0xc8c8c8
        props.dither_pattern = 0
    else:
        color = int(colors[named.index(key)][1:], 16)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
    props.name = key
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
height = int(width * die.height() / die.width())
view.save_image(png_file, width, height)

for key in named:
    print(f"{colors[named.index(key)]} {key} ({counts[key]} cells)")

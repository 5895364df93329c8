import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("width", nargs="?", type=int, default=400)
parser.add_argument("--partition", help="box file of a hardened block, drawn inside each of its instances")
args = parser.parse_args()

colors = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
          "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939"]

# partition units in hues apart from the top's, dark and light end of each
partition_ramps = [("#00525a", "#6fd0d0"), ("#b07800", "#f0c830"), ("#6a1b6a", "#b05cb0"),
                   ("#1a2a6c", "#4a5ab0"), ("#7a9a10", "#b0d850")]

orientations = {"R0": db.DTrans.R0, "R90": db.DTrans.R90, "R180": db.DTrans.R180,
                "R270": db.DTrans.R270, "MX": db.DTrans.M0, "MY": db.DTrans.M90,
                "MXR90": db.DTrans.M45, "MYR90": db.DTrans.M135}


def read_boxes(path):
    rows = []
    for line in open(path):
        kind, name, *fields = line.split()
        rows.append((kind, name, db.DBox(*map(float, fields[:4])), fields[4:]))
    return rows


def largest_groups(rows, limit):
    counts = {}
    for kind, name, box, placement in rows:
        if kind == "cell":
            counts[name] = counts.get(name, 0) + 1
    return counts, sorted(counts, key=counts.get, reverse=True)[:limit]


def shades(ramp, count):
    dark, light = (int(end[1:], 16) for end in ramp)
    result = []
    for index in range(count):
        share = index / (count - 1) if count > 1 else 0.5
        channels = [round((dark >> shift & 255) * (1 - share) + (light >> shift & 255) * share)
                    for shift in (16, 8, 0)]
        result.append(f"#{channels[0]:02x}{channels[1]:02x}{channels[2]:02x}")
    return result


# units of the top in the colours above, largest first
rows = read_boxes(args.boxes)
counts, named = largest_groups(rows, len(colors))
group_colors = {("top", name): colors[index] for index, name in enumerate(named)}

# units of the partition by family (match_port\[0\] to \[3\] are one), one hue each
partition_rows = read_boxes(args.partition) if args.partition else []
partition_counts, partition_named = largest_groups(partition_rows, None)
families = {}
for name in partition_named:
    family = re.sub(r"\\?\[\d+\\?\]$", "", name)
    families.setdefault(family, []).append(name)
partition_families = sorted(families.values(), reverse=True,
                            key=lambda members: sum(partition_counts[name] for name in members))
partition_families = partition_families[:len(partition_ramps)]
for ramp, members in zip(partition_ramps, partition_families):
    members.sort(key=lambda name: [int(part) for part in re.findall(r"\d+", name)])
    for name, color in zip(members, shades(ramp, len(members))):
        group_colors[("partition", name)] = color

# layers in drawing order, the last on top
fixed_colors = {"die": "#f4f4f4", "block": "#f4f4f4", "filler": "#e4e4e4",
                "other": "#c8c8c8", "macro": "#404040", "pin": "#d00000"}
order = ["die", "block", "filler", "other"] + list(group_colors) + ["macro", "pin"]
layout = db.Layout()
layout.dbu = 0.001
layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(order)}


def layer_key(scope, kind, name):
    if kind == "cell":
        return (scope, name) if (scope, name) in group_colors else "other"
    return kind


top = layout.create_cell("picture")
die = None
for kind, name, box, placement in rows:
    if kind == "die":
        die = box
    elif kind == "macro" and partition_rows and name == partition_rows[0][1]:
        kind = "block"
    top.shapes(layers[layer_key("top", kind, name)]).insert(box)

# partition content placed by each instance's origin and orientation
if partition_rows:
    partition = layout.create_cell(partition_rows[0][1])
    partition_die = partition_rows[0][2]
    for kind, name, box, placement in partition_rows:
        if kind in ("die", "pin"):
            continue
        partition.shapes(layers[layer_key("partition", kind, name)]).insert(box)
    for kind, name, box, placement in rows:
        if kind == "macro" and name == partition.name:
            orientation, x, y = placement[1:]
            trans = db.DTrans(orientations[orientation], db.DVector(float(x), float(y)))
            trans = trans * db.DTrans(-partition_die.p1.x, -partition_die.p1.y)
            top.insert(db.DCellInstArray(partition.cell_index(), trans))
    if top.child_cells() == 0:
        raise SystemExit(f"{args.boxes} has no instance of {partition.name}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for key in order:
    color = int((fixed_colors.get(key) or group_colors[key])[1:], 16)
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[key]).layer}/0@1"
    props.fill_color = color
    props.frame_color = 0x000000 if key in ("die", "block", "macro") else color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
height = int(args.width * die.height() / die.width())
view.save_image(args.png, args.width, height)

# legend, without the escapes of bus names
for name in named:
    label = name.replace("\\", "")
    print(f"{group_colors[('top', name)]} {label} ({counts[name]} cells)")
for members in partition_families:
    for name in members:
        label = name.replace("\\", "")
        print(f"{group_colors[('partition', name)]} {partition.name} {label} ({partition_counts[name]} cells)")

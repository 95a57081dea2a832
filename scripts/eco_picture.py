"""Draw the ECO's cells and wires over the top's partitions and banks, from the final DEF."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--lef", action="append", default=[], help="LEF of the partition and the banks, for their sizes")
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rgr_top")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "partition", "bank", "cell", "wire"])}

component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
sizes = {}
for lef in args.lef:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro in ("rgr_part", "fakeram_256x128"):
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
for macro in ("rgr_part", "fakeram_256x128"):
    if macro not in sizes:
        raise SystemExit(f"no size of {macro} in the LEF files given")

section = None
net = None
last_layer = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["die"]).insert(db.Box(*numbers[:4]))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END"):
            section = None
        elif section == "components":
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            x, y = int(x), int(y)
            if master in sizes:
                width, height = sizes[master]
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                kind = "partition" if master == "rgr_part" else "bank"
                top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
            elif name.startswith(args.prefix):
                # Cells are drawn 4 um wide, so that they show at the page's scale.
                top.shapes(layers["cell"]).insert(db.Box(x - 2000, y - 2000, x + 2000, y + 2000))
        elif section == "nets":
            if line.lstrip().startswith("- "):
                net = line.split()[1]
            if net is None or not net.startswith(args.prefix):
                continue
            points = point.findall(line)
            if len(points) < 2:
                continue
            path = []
            for x, y in points:
                x = path[-1].x if x == "*" else int(x)
                y = path[-1].y if y == "*" else int(y)
                path.append(db.Point(x, y))
            top.shapes(layers["wire"]).insert(db.Path(path, 1200))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = {"die": (0x000000, 0xffffff, 1), "partition": (0x808080, 0xd8e4f0, 0), "bank": (0x808080, 0xf0e0c0, 0),
          "cell": (0xc00000, 0xc00000, 0), "wire": (0xc00000, 0xc00000, 0)}
for name, layer in layers.items():
    frame, fill, hollow = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height = int(args.width * top.bbox().height() / top.bbox().width())
view.save_image(args.image, args.width, height)
print(f"wrote {args.image}")

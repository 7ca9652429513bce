import argparse
import glob
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# cell sizes from the LEF views
sizes = {}
lefs = glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{args.platform}/lef/fakeram_*.lef")
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# units and spares by instance name, drawn in this order
groups = [
    ("macro", 0x9a9a9a, None),
    ("ingress", 0x2f7fd0, r"^u_ingress"),
    ("table", 0xd04a2f, r"^u_table\b|^u_table\."),
    ("link", 0x2fa84a, r"^u_link"),
    ("select", 0xd0a82f, r"^u_select"),
    ("regs, egress, epoch", 0x8a4ad0, r"^u_(regs|egress|epoch)"),
    ("spares", 0x00c8c8, r"^spare_"),
    ("clock tree and repair", 0x505050, r"."),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hmu")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
outline = layout.layer(100, 0)

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
top.shapes(outline).insert(db.DBox(*die))

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", re.M)
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in component.finditer(section):
    instance, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(x) / units
    y0 = int(y) / units
    instance = instance.replace("\\", "")
    if master.startswith("fakeram"):
        group = "macro"
    else:
        group = next(name for name, _, pattern in groups[1:] if re.search(pattern, instance))
    top.shapes(layers[group]).insert(db.DBox(x0, y0, x0 + width, y0 + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    number = properties.source_layer
    if number == 100:
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
    else:
        name, color, _ = groups[number - 1]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.out, args.width, height)

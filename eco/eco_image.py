import re
import sys

import klayout.db as db
import klayout.lay as lay

# the ECO's new and rerouted nets, the spare cells that it takes and the
# macros, from the ECO's final DEF and change list, drawn by KLayout
def_path, changes_path, lef_paths, out = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4]

sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

made, rerouted, spares = set(), set(), set()
for line in open(changes_path).read().splitlines()[1:]:
    kind, item = line.split("\t")[:2]
    if kind == "new_net":
        made.add(item)
    elif kind == "reroute":
        rerouted.add(item)
    elif kind == "spare":
        spares.add(item)

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal_eco")
names = ["die", "macro", "new", "rerouted", "spare"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    width, height = sizes.get(master, (0.0, 0.0))
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    if "sram" in master:
        top.shapes(layers["macro"]).insert(box)
    elif name in spares:
        top.shapes(layers["spare"]).insert(box.enlarged(10, 10))

nets = text[text.index("\nNETS"):text.index("END NETS")]
wires = 0
for block in re.split(r"\n\s*- ", nets):
    name = block.split()[0] if block.split() else ""
    if name not in made and name not in rerouted:
        continue
    layer = layers["new" if name in made else "rerouted"]
    for points in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\)", block):
        x0, y0, x1, y1 = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        path = db.DPath([db.DPoint(float(x0) / units, float(y0) / units),
                         db.DPoint(float(x1) / units, float(y1) / units)], 6)
        top.shapes(layer).insert(path)
        wires += 1
print(f"eco image: {len(spares)} spare cells, {len(made)} new and {len(rerouted)} rerouted nets, {wires} wire segments")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x808080, "macro": 0xf2a0a8, "new": 0xc00000, "rerouted": 0x0050d0, "spare": 0x000000}
for number, name in enumerate(names, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 680)

import re
import sys

import klayout.db as db
import klayout.lay as lay

# the core tree's trunk and tap nets, their cells and the macros, from the
# final DEF, drawn by KLayout
def_path, lef_paths, out = sys.argv[1], sys.argv[2].split(), sys.argv[3]

sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("core_tree")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "trunk", "tap", "cell"], 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = 0
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    if "sram" in master:
        top.shapes(layers["macro"]).insert(box)
    elif re.match(r"core_(trunk|tap)_", name) or name.startswith("u_core_clk_mux"):
        top.shapes(layers["cell"]).insert(box.enlarged(6, 6))
        cells += 1

nets = text[text.index("\nNETS"):text.index("END NETS")]
wires = 0
for block in re.split(r"\n\s*- ", nets):
    match = re.match(r"(core_(trunk|tap)_\S+_net)", block)
    if not match:
        continue
    layer = layers["trunk" if match.group(2) == "trunk" else "tap"]
    for points in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\)", block):
        x0, y0, x1, y1 = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        path = db.DPath([db.DPoint(float(x0) / units, float(y0) / units),
                         db.DPoint(float(x1) / units, float(y1) / units)], 8)
        top.shapes(layer).insert(path)
        wires += 1
print(f"clock image: {cells} tree cells, {wires} wire segments of the trunk and taps")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x808080, "macro": 0xf2a0a8, "trunk": 0xc00000, "tap": 0x0050d0, "cell": 0x000000}
for name, number in zip(["die", "macro", "trunk", "tap", "cell"], range(1, 6)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 680)

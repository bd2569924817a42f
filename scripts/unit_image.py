# Layout picture by unit
#
# Run with: klayout -zz -r scripts/unit_image.py -rd units=UNITS.csv -rd png=OUT.png -rd title="TEXT"

import csv

import pya

COLOURS = {
    "u_phasemeter": "#d62728", "u_nco": "#ff7f0e", "u_cordic": "#bcbd22", "u_kalman": "#2ca02c",
    "u_ensemble": "#17becf", "u_steer_log": "#1f77b4", "u_history": "#9467bd", "u_ahb": "#8c564b",
    "u_cdc": "#e377c2", "u_bus_pipe": "#000000", "u_clkrst": "#7f7f7f", "other": "#c7c7c7",
}

# Read the unit map into one layer a unit
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
layers = {}
labels = []
with open(units) as file:
    for row in csv.DictReader(file):
        box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        kind = row["unit"].split("[")[0]
        if row["master"].startswith("RM_"):
            kind = "macro"
            labels.append((row["instance"].replace("\\", "").replace(".u_macro", ""), box))
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                       pya.DPoint(box.right, box.bottom), box.p1], 2.0))
        else:
            top.shapes(layers[kind]).insert(box)
# Put a legend under the die: one square a unit in its colour, with the unit's name
die = next(iter(top.shapes(layers["die"]).each())).dpath.bbox()
text_layer = layout.layer(100, 0, "names")
x = die.left
for kind in COLOURS:
    if kind not in layers:
        continue
    top.shapes(layers[kind]).insert(pya.DBox(x, die.bottom - 90, x + 40, die.bottom - 50))
    labels.append((kind, pya.DBox(x + 50, die.bottom - 90, x + 200, die.bottom - 50)))
    x += 215
for name, box in labels:
    legend = not name.startswith("u_") or "." not in name
    text = pya.DText(name, box.left if legend and name in COLOURS else box.center().x, box.center().y)
    text.halign = pya.Text.HAlignLeft if legend and name in COLOURS else pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    text.size = 25.0
    top.shapes(text_layer).insert(text)

# Draw each unit in its own colour, and the macros as named outlines
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "14")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("units").cell_index(), index)
for kind, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    colour = int(COLOURS.get(kind, "#000000")[1:], 16)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = kind
    if kind == "macro":
        node.fill_color = 0xffffff
        node.frame_color = 0x000000
        node.dither_pattern = 1
        node.width = 2
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"100/0@{index + 1}"
node.name = "names"
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 860)
print(f"wrote {png}: " + ", ".join(f"{kind} {COLOURS.get(kind, 'black')}" for kind in layers))

import gzip
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, image = sys.argv[1], sys.argv[2]

# cell sizes from the views
lefs = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef")]
sizes = {}
for path in lefs:
    master = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("image: no cell sizes in the views")

# placed components
opener = gzip.open if definition.endswith(".gz") else open
with opener(definition, "rt") as stream:
    text = stream.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not (units and die and components):
    sys.exit("image: %s has no units, die area or components" % definition)
scale = int(units.group(1))
placement = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M)

kinds = [
    ("macro", "#a0a0a0"),
    ("tap", "#606060"),
    ("logic", "#3aa655"),
    ("buffer", "#f08c1e"),
    ("flop", "#2f5fd0"),
]


def kind_of(master):
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if master.startswith("TAP"):
        return "tap"
    return "logic"


layout = db.Layout()
layout.dbu = 1.0 / scale
cell = layout.create_cell("placed")
layers = {kind: layout.layer(number + 1, 0) for number, (kind, _) in enumerate(kinds)}
outline = layout.layer(100, 0)
cell.shapes(outline).insert(db.Box(*[int(value) for value in die.groups()]))
counts = dict.fromkeys(layers, 0)
for match in placement.finditer(components.group(1)):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit("image: no size for %s (%s)" % (master, name))
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale))
    kind = kind_of(master)
    margin = 0 if kind == "macro" else scale // 200
    cell.shapes(layers[kind]).insert(box.enlarged(-margin, -margin))
    counts[kind] += 1
if counts["macro"] + counts["logic"] == 0:
    sys.exit("image: no placed cells in %s" % definition)

# picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for number, (kind, color) in enumerate(kinds + [("die", "#000000")]):
    layer = lay.LayerPropertiesNode()
    layer.source = "%d/0@%d" % (100 if kind == "die" else number + 1, index + 1)
    layer.fill_color = int(color[1:], 16)
    layer.frame_color = int(color[1:], 16)
    layer.dither_pattern = 1 if kind == "die" else 0
    layer.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 1000)
if not os.path.exists(image) or os.path.getsize(image) == 0:
    sys.exit("image: %s was not written" % image)
print("image: %s from %s, %s" % (image, definition, ", ".join("%d %s" % (counts[k], k) for k, _ in kinds)))

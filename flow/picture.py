"""Picture of the routed, assembled top from its merged GDS: a few metal layers, the
partitions' outlines, the SRAMs, and the top's own area (west strip, south channel,
channels between the partitions and the east region) shaded.
Usage: picture.py GDS PNG. Layer numbers come from the kit's KLayout layer map. The
SRAM cells are empty in the GDS (the kit has no SRAM layout), so their outline comes
from the size in the kit's SRAM LEF."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1:3]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
with open(os.path.join(kit, "KLayout", "asap7.lyt")) as stream:
    layer_map = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", stream.read()))
sram = "fakeram_256x128"
with open(os.path.join(kit, "lef", sram + ".lef")) as stream:
    sram_box = db.DBox(0, 0, *map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read()).groups()))
partitions = ("bev_mapper", "bev_bank")
width = 1200

view = lay.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()


def srams(cell, trans):
    """Outlines of the SRAMs in a cell and in the partitions under it."""
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        if child.name == sram:
            yield (trans * inst.dcplx_trans) * sram_box
        elif child.name in partitions:
            yield from srams(child, trans * inst.dcplx_trans)


# added layers: the top's own area, partition and SRAM outlines, names and a legend below
own_layer, block_layer, sram_layer, text_layer = (layout.layer(1000 + n, 0) for n in range(4))
metals = [("M2", 0xc8c8c8), ("M3", 0xa8c0e8), ("M5", 0x80c080)]


def label(text, x, y):
    top.shapes(text_layer).insert(db.DText(text, db.DTrans(db.DVector(x, y)), 4.5, -1))


blocks = [(inst.dbbox(), layout.cell(inst.cell_index).name) for inst in top.each_inst()
          if layout.cell(inst.cell_index).name in partitions]
own = db.Region(die.to_itype(layout.dbu))
for box, name in blocks:
    own -= db.Region(box.to_itype(layout.dbu))
    top.shapes(block_layer).insert(box)
    label(name, box.left + 2, box.top - 7)
top.shapes(own_layer).insert(own)
for box in srams(top, db.DCplxTrans()):
    top.shapes(sram_layer).insert(box)
label("east region", max(box.right for box, name in blocks) + 2, die.top - 7)
key = [("partition", block_layer), ("SRAM", sram_layer),
       ("top level: strips, channels, east region", own_layer)]
key += [(name, layout.layer(*map(int, layer_map[name].split("/")))) for name, colour in metals]
x = die.left
for text, layer in key:
    top.shapes(layer).insert(db.DBox(x, -11, x + 8, -4))
    label(text, x + 10, -10)
    x += 16 + 4.6 * len(text)
top.shapes(block_layer).insert(db.DBox(die.right - 50, -8, die.right, -7))
label("50 um", die.right - 78, -10)

# the last in the list is drawn on top: (source, colour, dither pattern, frame width)
styles = [(layer_map[name], colour, 0, 1) for name, colour in metals]
styles += [("1000/0", 0xe07000, 4, 1), ("1001/0", 0x000000, 1, 2), ("1002/0", 0xd00000, 9, 2),
           ("1003/0", 0x000000, 1, 1)]
view.clear_layers()
for source, colour, pattern, line in styles:
    node = lay.LayerPropertiesNode()
    node.source, node.fill_color, node.frame_color = source, colour, colour
    node.dither_pattern, node.width = pattern, line
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-font", "1")
view.max_hier()
area = db.DBox(die.left - 2, -14, die.right + 2, die.top + 2)
view.zoom_box(area)
height = int(width * area.height() / area.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels, die {die.width():.3f} x {die.height():.3f} um, "
      f"{len(blocks)} partitions, {sum(1 for _ in srams(top, db.DCplxTrans()))} SRAMs")

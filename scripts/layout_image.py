# ============================================================================
# layout_image.py : PNG of a placed or routed DEF
# ============================================================================
# Run as: klayout -zz -rd def_file=DEF -rd lefs="LEF ..." -rd out=PNG
#           -r layout_image.py
# Each cell is drawn as a filled box in the colour of its unit, found from
# the first part of its instance name. Macros (tiles, SRAMs) are drawn as
# outlined boxes. Fill, decap and tap cells, and wiring, are left out.
import re

import os
import sys

import pya

# The shared view helpers lie beside this script
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import add_layer, new_view  # noqa: E402

# Units by instance name: pattern, label, fill colour
UNITS = [
    (r"^g_lane\\?\[0\\?\]", "lane 0", 0x1F77B4),
    (r"^g_lane\\?\[1\\?\]", "lane 1", 0x2CA02C),
    (r"^g_lane\\?\[2\\?\]", "lane 2", 0x9467BD),
    (r"^g_lane\\?\[3\\?\]", "lane 3", 0x8C564B),
    (r"^g_stat", "statistics", 0xFF7F0E),
    (r"^u_coef", "coefficients", 0xD62728),
    (r"^u_tctl", "tile control", 0x17BECF),
    (r"^u_feed", "feeders", 0x1F77B4),
    (r"^u_seq", "sequencer", 0x2CA02C),
    (r"^u_spur", "spur monitor", 0xFF7F0E),
    (r"^u_ctl", "time base", 0xD62728),
    (r"^u_ring", "ring node", 0x9467BD),
]
OTHER_COLOUR = 0x7F7F7F
MACRO_COLOUR = 0x404040
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Cell sizes from the LEF files, in microns
sizes = {}
for path in lefs.split():  # noqa: F821 - set by -rd
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()  # noqa: F821 - set by -rd
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
source = pya.Layout()
source.read(def_file, options)  # noqa: F821 - set by -rd
top = source.top_cell()

# Picture layout: one layer a unit, plus other cells, macros and the outline
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
unit_layers = [picture.layer(index + 10, 0) for index in range(len(UNITS))]
other_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
outline_layer = picture.layer(3, 0)

# Cells and macros
for inst in top.each_inst():
    master = inst.cell
    if SKIPPED.match(master.name):
        continue
    if master.name not in sizes:
        continue
    width, height = sizes[master.name]
    outline = pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
    box = outline.transformed(inst.trans)
    if master.name.startswith(("tiac_tile", "fakeregfile")):
        canvas.shapes(macro_layer).insert(box)
        continue
    name = inst.property(1) or ""
    layer = other_layer
    for index, (pattern, _, _) in enumerate(UNITS):
        if re.match(pattern, name):
            layer = unit_layers[index]
            break
    canvas.shapes(layer).insert(box)

# Die outline
canvas.shapes(outline_layer).insert(pya.Box(top.bbox()))

# View: solid fills without frames, no text
view = new_view(picture, "picture")
add_layer(view, 1, OTHER_COLOUR, 0, OTHER_COLOUR)
for index, (_, _, colour) in enumerate(UNITS):
    add_layer(view, index + 10, colour, 0, colour)
add_layer(view, 2, 0xE8E8E8, 0, MACRO_COLOUR)
add_layer(view, 3, 0xFFFFFF, 1, 0x000000)
view.max_hier()
view.zoom_fit()

# Image size follows the outline, 2000 pixels on the longer side
bbox = top.bbox()
scale = 2000.0 / max(bbox.width(), bbox.height())
view.save_image(out, max(200, int(bbox.width() * scale)), max(200, int(bbox.height() * scale)))  # noqa: F821

# ============================================================================
# eco_image.py : PNG of a window of the ECO top: spares, changed nets, straps
# ============================================================================
# Run as: klayout -zz -rd def_file=DEF -rd lefs="LEF ..." -rd nets=NETS
#           -rd spares=SPARES -rd window="X0 Y0 X1 Y1" -rd out=PNG
#           -r eco_image.py
#   DEF     the ECO's final DEF (build/tiac_top_eco/final.def)
#   NETS    the changed nets, one a line (eco_nets.txt of the ECO's build)
#   SPARES  the spares that the ECO uses (reports/eco_fn_spares.txt)
#   window  the window in um
# Drawn: cells in light grey, spare cells in green, the spares that the
# ECO uses in red, the changed nets' wires on M1 to M4 in black (M1, M3)
# and blue (M2, M4), and the M5 supply straps as hollow outlines. Fill,
# decap and tap cells are left out.
import os
import re
import sys

import pya

# The shared view helpers lie beside this script
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import add_layer, new_view  # noqa: E402

LEFS = lefs.split()  # noqa: F821 - set by -rd
X0, Y0, X1, Y1 = (float(value) for value in window.split())  # noqa: F821
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")

with open(nets) as stream:  # noqa: F821
    changed = {line.strip() for line in stream if line.strip()}
used = set()
with open(spares) as stream:  # noqa: F821
    for line in stream:
        words = line.split()
        if words and not words[0].startswith("#"):
            used.add(words[0])
if not changed or not used:
    raise SystemExit("eco_image: FAIL no changed nets or no used spares read")

# Cell sizes from the LEF files, in um
sizes = {}
for path in LEFS:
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
options.lefdef_config.lef_files = LEFS
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = 2
source = pya.Layout()
source.read(def_file, options)  # noqa: F821 - set by -rd
top = source.top_cell()
dbu = source.dbu
clip = pya.Box(round(X0 / dbu), round(Y0 / dbu), round(X1 / dbu), round(Y1 / dbu))

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
cell_layer = picture.layer(1, 0)
spare_layer = picture.layer(2, 0)
used_layer = picture.layer(3, 0)
odd_layer = picture.layer(4, 0)
even_layer = picture.layer(5, 0)
strap_layer = picture.layer(6, 0)
frame_layer = picture.layer(7, 0)

# Cells in the window
drawn_used = 0
for inst in top.each_inst():
    master = inst.cell
    if SKIPPED.match(master.name) or master.name not in sizes:
        continue
    width, height = sizes[master.name]
    box = pya.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(inst.trans)
    if not box.overlaps(clip):
        continue
    name = (inst.property(1) or "").replace("\\", "")
    if name in used:
        layer = used_layer
        drawn_used += 1
    elif name.startswith("spare_"):
        layer = spare_layer
    else:
        layer = cell_layer
    canvas.shapes(layer).insert(box & clip)

# Wires of the changed nets, and the M5 supply straps
drawn_wires = 0
for index in source.layer_indexes():
    info = source.get_info(index)
    name = info.name or ""
    metal = name.split(".")[0]
    if metal not in ("M1", "M2", "M3", "M4", "M5"):
        continue
    for shape in top.shapes(index).each_overlapping(clip):
        net = shape.property(2)
        box = shape.bbox() & clip
        if metal == "M5":
            if net in ("VDD", "VSS") and box.height() > box.width():
                canvas.shapes(strap_layer).insert(box)
            continue
        if net is None or str(net).replace("\\", "") not in changed:
            continue
        layer = odd_layer if metal in ("M1", "M3") else even_layer
        canvas.shapes(layer).insert(box)
        drawn_wires += 1
if drawn_used == 0 or drawn_wires == 0:
    raise SystemExit("eco_image: FAIL the window holds %d used spares and %d changed wires" % (drawn_used, drawn_wires))
canvas.shapes(frame_layer).insert(clip)

view = new_view(picture, "picture")
add_layer(view, 1, 0xDDDDDD, 0, 0xBBBBBB)
add_layer(view, 2, 0x8FD18F, 0, 0x2CA02C)
add_layer(view, 3, 0xE05050, 0, 0xB00000)
add_layer(view, 6, 0xFFFFFF, 1, 0x6080FF)
add_layer(view, 4, 0x000000, 0, 0x000000)
add_layer(view, 5, 0x1F4FD0, 0, 0x1F4FD0)
add_layer(view, 7, 0xFFFFFF, 1, 0x000000)
view.max_hier()
view.zoom_box(pya.DBox(X0, Y0, X1, Y1))
scale = 1600.0 / max(X1 - X0, Y1 - Y0)
view.save_image(out, int((X1 - X0) * scale), int((Y1 - Y0) * scale))  # noqa: F821
print("eco_image: %d used spares and %d wire shapes of changed nets in the window" % (drawn_used, drawn_wires))

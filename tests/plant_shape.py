# ------------------------------------------------------------------------------
# plant_shape.py   Copy of a GDS with one planted shape
# ------------------------------------------------------------------------------

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import pya
except ImportError:
    import klayout.db as pya


def fail(message):
    print(f"PLANT FAIL: {message}", flush=True)
    sys.exit(1)


# Under klayout the arguments come from -rd NAME=VALUE, under Python as
# IN OUT LAYER [SIZE_UM [CELL]]. LAYER is a kit name (its drawing datatype)
# or NUMBER/DATATYPE. The shape goes into the top cell unless CELL names the
# definition that gets it.
if "source" in globals():
    SOURCE, OUT, LAYER = str(source), str(out), str(layer)
    SIZE_UM = float(globals().get("size") or 2.0)
    CELL = str(globals().get("cell") or "")
else:
    if len(sys.argv) not in (4, 5, 6):
        fail("usage: plant_shape.py IN_GDS OUT_GDS LAYER [SIZE_UM [CELL]]")
    SOURCE, OUT, LAYER = sys.argv[1:4]
    SIZE_UM = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
    CELL = sys.argv[5] if len(sys.argv) > 5 else ""
LAYER_NAMES = str(globals().get("layer_names") or os.path.join(
    os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))

# Layer and datatype
match = re.fullmatch(r"(\d+)/(\d+)", LAYER)
if match:
    number, datatype = int(match.group(1)), int(match.group(2))
else:
    if not os.path.isfile(LAYER_NAMES):
        fail(f"cannot read the kit's layer names {LAYER_NAMES}")
    sources = {node.findtext("name"): node.findtext("source")
               for node in ElementTree.parse(LAYER_NAMES).getroot().iter() if node.findtext("source")}
    drawing = sources.get(f"{LAYER}.drawing", "")
    match = re.match(r"\s*(\d+)/(\d+)", drawing)
    if not match:
        fail(f"the kit has no drawing layer {LAYER}")
    number, datatype = int(match.group(1)), int(match.group(2))

layout = pya.Layout()
layout.read(SOURCE)
target = layout.top_cell()
if CELL:
    target = layout.cell(CELL)
    if target is None:
        fail(f"{SOURCE} has no cell {CELL}")
index = layout.layer(number, datatype)
size = int(round(SIZE_UM / layout.dbu))

# The shape goes on the first free spot nearest the cell's centre, so that it
# cannot hide under a shape of its own layer.
centre = target.bbox().center()
step = size * 2
spots = [(x, y) for x in range(-100, 101) for y in range(-100, 101)]
spots.sort(key=lambda spot: (spot[0] * spot[0] + spot[1] * spot[1], spot))
for x, y in spots:
    box = pya.Box(centre.x + x * step, centre.y + y * step, centre.x + x * step + size, centre.y + y * step + size)
    if target.begin_shapes_rec_overlapping(index, box.enlarged(1, 1)).at_end():
        break
else:
    fail(f"no free spot for a {SIZE_UM} um square on {LAYER} in {target.name}")

target.shapes(index).insert(box)
os.makedirs(os.path.dirname(OUT) or ".", exist_ok=True)
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(OUT, save)
print(f"planted {LAYER} ({number}/{datatype}) at {box.to_dtype(layout.dbu)} um in {target.name} of {OUT}", flush=True)

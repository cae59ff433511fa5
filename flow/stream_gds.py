# ------------------------------------------------------------------------------
# stream_gds.py   GDS merge, seal ring and density fill
# ------------------------------------------------------------------------------

import os
import re
import sys
import time

import pya

# Arguments come from klayout -rd NAME=VALUE.
DEF_FILE = def_file
OUT_FILE = out
TECH_LEF = tech_lef
CELL_LEFS = lefs.split()
CELL_GDS = cells.split()
LAYER_MAP = layer_map
SEAL_RING_GDS = seal_ring
REPORT_DIR = reports
THREADS = int(threads)

# SRAM leaf cells that the kit ships without shapes
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|"
                           r"LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

started = time.time()


def note(message):
    print(f"[{time.time() - started:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"GDS FAIL: {message}", flush=True)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layout from the DEF
# ------------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = LAYER_MAP
lefdef.lef_files = [TECH_LEF] + CELL_LEFS
lefdef.read_lef_with_def = False
lefdef.produce_fills = True
layout = pya.Layout()
layout.read(DEF_FILE, options)
top = layout.top_cell()
note(f"read {DEF_FILE}, top cell {top.name}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The DEF reader gives each cell its LEF view. Those views are emptied and the
# kit's own layouts are read over them, so that the GDS holds every cell as
# the kit ships it.
library_cells = set()
for path in CELL_GDS:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in CELL_GDS:
    layout.read(path, merge)
    note(f"read {path}")

# Only the design's own tree is kept.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
layout = result
top = result_top

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

seal = pya.Layout()
seal.read(SEAL_RING_GDS)
seal_top = seal.top_cell()
ring = layout.create_cell(seal_top.name)
ring.copy_tree(seal_top)
top.insert(pya.CellInstArray(ring.cell_index(), pya.Trans()))
note(f"seal ring {seal_top.name} placed, {seal_top.dbbox()}")

# ------------------------------------------------------------------------------
# Density fill
# ------------------------------------------------------------------------------

def layer(number, datatype=0):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / layout.dbu))


FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23

# Pads, corners and bond pads keep out every fill, and the SRAMs the layers
# that they draw, up to Metal4. Their insides are not read.
PADS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
SRAMS = re.compile(r"^RM_IHPSG13_")
SRAM_LAYERS = {1, 5, 8, 10, 30, 50}

whole = [cell.cell_index() for cell in layout.each_cell()
         if PADS.match(cell.name) or SRAMS.match(cell.name)]
pad_boxes = pya.Region()
sram_boxes = pya.Region()
cell_boxes = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if PADS.match(name):
        pad_boxes.insert(instance.bbox())
    elif SRAMS.match(name):
        sram_boxes.insert(instance.bbox())
    elif instance.cell.cell_index() != ring.cell_index() and not instance.cell.name.startswith("VIA"):
        cell_boxes.insert(instance.bbox())
pad_boxes.merge()
sram_boxes.merge()
cell_boxes.merge()
core_box = pya.Region((cell_boxes + sram_boxes).bbox())


def drawn(number, datatype=0):
    shapes = top.begin_shapes_rec(layer(number, datatype))
    shapes.unselect_cells(whole)
    region = pya.Region(shapes)
    region.merge()
    return region


# Fill stays inside the seal ring's inner edge, which is the smallest hole of
# its Metal1 ring that still holds the core.
ring_shapes = pya.Region(ring.begin_shapes_rec(layer(8)))
ring_shapes.merge()
die = top.bbox()
holes = [hole for hole in ring_shapes.holes().each() if hole.area() > die.area() // 2]
if not holes:
    fail("the seal ring encloses no core")
inner = pya.Region(min(holes, key=lambda hole: hole.area()))
note(f"fill inside {inner.bbox()}, core {core_box.bbox()}")


def fill(name, shapes, free, gap, origin):
    """Places a fill cell of the given shapes, each a layer and a box in um,
    on a grid with the gap between cells, wherever the whole cell fits."""
    cell = layout.create_cell(f"fill_{name}")
    for number, (x0, y0, x1, y1) in shapes:
        cell.shapes(layer(number, FILL_DATATYPE)).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
    box = cell.bbox()
    step_x = pya.Vector(box.width() + um(gap), 0)
    step_y = pya.Vector(0, box.height() + um(gap))
    top.fill_region(free, cell.cell_index(), box, step_x, step_y, origin, None, pya.Vector(), None)
    count = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    note(f"{name}: {count} fill cells")

    # An unused fill cell would stand as a second top cell.
    if count == 0:
        layout.delete_cell(cell.cell_index())


def filled(number):
    return pya.Region(top.begin_shapes_rec(layer(number, FILL_DATATYPE)))


# Front end. The rows are full of cells and fill cells, which carry Activ and
# GatPoly of their own, so their outlines keep out the fill; the kit's largest
# space to a cell's layers (1.1 um, GFil.d) is added beyond the outline. Both
# layers lie near their global minimum, so the first grid pairs an Activ
# square with a GatPoly bar, and later grids take what is left, Activ first.
front_end_space = 1.1
front_end_keep_out = (cell_boxes + sram_boxes + pad_boxes).sized(um(front_end_space))
for number in (1, 5, 6, 31, 32):
    front_end_keep_out += pya.Region(ring.begin_shapes_rec(layer(number))).sized(um(front_end_space))
front_end_free = inner - front_end_keep_out - drawn(160)

fill("ActivGatPoly", [(1, (0.0, 0.0, 4.0, 4.0)), (5, (5.1, 0.0, 7.1, 4.0))],
     front_end_free, 1.2, die.p1)
front_end_free -= (filled(1) + filled(5)).sized(um(front_end_space))
fill("Activ", [(1, (0.0, 0.0, 4.0, 4.0))], front_end_free, 1.2, die.p1)
front_end_free -= filled(1).sized(um(front_end_space))
fill("GatPoly", [(5, (0.0, 0.0, 2.0, 4.0))], front_end_free, 1.2, die.p1)

# Metals. Each tile keeps its space to drawn shapes of its own layer and to
# the layer's no-fill marks. The first grid fills open areas. Where the
# router has left only short gaps between wires, in the central band above
# all, it leaves the 800 um windows under the kit's 25 % (MFil.h), because the
# kit's SRAMs count as empty in sign-off. Further grids therefore take what
# the first one leaves: the same tiles shifted by half a step, then narrow
# strips, long and then short, that keep a little more than the kit's
# 0.42 um (MFil.c) to drawn shapes.
METALS = [
    # name       layer  width height gap  space
    ("Metal1",       8,   5.0,  2.0, 0.45, 0.5),
    ("Metal2",      10,   2.0,  5.0, 0.45, 0.5),
    ("Metal3",      30,   5.0,  2.0, 1.2,  1.0),
    ("Metal4",      50,   2.0,  5.0, 1.2,  1.0),
    ("Metal5",      67,   5.0,  2.0, 1.2,  1.0),
    ("TopMetal1",  126,   5.0, 10.0, 3.0,  3.0),
    ("TopMetal2",  134,  10.0,  5.0, 3.0,  3.0),
]
ROUTING_METALS = {8, 10, 30, 50, 67}

# Strips: length and width in um, long ones first, then short ones between
# the pin stubs, each laid along the layer's routing direction and then
# across it. None is narrower than the kit's least fill width of 1 um
# (MnFil.a1).
STRIPS = [(3.0, 1.0), (1.6, 1.0), (1.0, 1.0)]
STRIP_GAP_UM = 0.45
STRIP_SPACE_UM = 0.43


def metal_keep_out(number, space):
    keep_out = drawn(number).sized(um(space))
    keep_out += drawn(number, NO_FILL_DATATYPE)
    keep_out += drawn(160)
    keep_out += pad_boxes.sized(um(space))
    if number in SRAM_LAYERS:
        keep_out += sram_boxes.sized(um(space))
    return keep_out


for name, number, width, height, gap, space in METALS:
    free = inner - metal_keep_out(number, space)
    fill(name, [(number, (0.0, 0.0, width, height))], free, gap, die.p1)
    if number in ROUTING_METALS:
        shift = pya.Vector(um(width + gap) // 2, um(height + gap) // 2)
        free -= filled(number).sized(um(gap))
        fill(f"{name}_shifted", [(number, (0.0, 0.0, width, height))], free, gap, die.p1 + shift)

        strip_free = inner - metal_keep_out(number, STRIP_SPACE_UM)
        along = width > height
        for index, (length, strip_width) in enumerate(STRIPS):
            turns = (along,) if length == strip_width else (along, not along)
            for turn in turns:
                if turn:
                    strip = (0.0, 0.0, length, strip_width)
                else:
                    strip = (0.0, 0.0, strip_width, length)
                free = strip_free - filled(number).sized(um(STRIP_GAP_UM))
                fill(f"{name}_strip_{index}_{int(turn)}", [(number, strip)], free, STRIP_GAP_UM, die.p1)
    note(f"{name}: {filled(number).count()} fill tiles")

FILLS = [("Activ", 1), ("GatPoly", 5)] + [(entry[0], entry[1]) for entry in METALS]

# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

# Global density of each layer over the die, drawn shapes and fill together,
# with the SRAMs and pads read in full. Deep regions keep the SRAM arrays
# hierarchical.
store = pya.DeepShapeStore()
store.threads = THREADS
die_area = die.area()
rows = []
for name, number in FILLS:
    total = pya.Region(top.begin_shapes_rec(layer(number)), store)
    total += pya.Region(top.begin_shapes_rec(layer(number, FILL_DATATYPE)), store)
    rows.append((name, 100.0 * total.merged().area() / die_area))
    note(f"{name}: density {rows[-1][1]:.1f} %")

# Least density over the 800 um windows of the kit's local rules, stepped by
# 400 um and also set flush with the die's far edges. The SRAMs and pads are
# counted as empty, which reads the windows at the die's edge lower than
# sign-off does.
window = um(800.0)
step = um(400.0)
starts_x = sorted(set(list(range(die.left, die.right - window + 1, step)) + [die.right - window]))
starts_y = sorted(set(list(range(die.bottom, die.top - window + 1, step)) + [die.top - window]))
local = {}
for name, number in FILLS:
    total = drawn(number) + filled(number)
    total.merge()
    least = None
    for x in starts_x:
        for y in starts_y:
            box = pya.Box(x, y, x + window, y + window)
            ratio = 100.0 * total.area(box) / box.area()
            if least is None or ratio < least[0]:
                least = (ratio, x * layout.dbu, y * layout.dbu)
    local[name] = least
    note(f"{name}: least window density {least[0]:.1f} % at {least[1]:.0f} {least[2]:.0f} um")

os.makedirs(REPORT_DIR, exist_ok=True)
with open(os.path.join(REPORT_DIR, "6_gds_density.rpt"), "w") as density_file:
    density_file.write(f"{'layer':<12} {'density (%)':>12} {'least window (%)':>17}  window at (um)\n")
    for name, value in rows:
        ratio, x, y = local[name]
        density_file.write(f"{name:<12} {value:>12.1f} {ratio:>17.1f}  {x:.0f} {y:.0f}\n")

if len(layout.top_cells()) != 1:
    fail(f"the layout has {len(layout.top_cells())} top cells")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(OUT_FILE, save)
note(f"wrote {OUT_FILE}")

# ------------------------------------------------------------------------------
# compare_layers.py   Base-layer comparison and mask change list
# ------------------------------------------------------------------------------

import multiprocessing
import os
import queue
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import pya
except ImportError:
    import klayout.db as pya

# A metal-only change may redraw these, every datatype of each. The grid on
# Metal5 shares its layer with signal wires and fill, so it is compared from
# the database's supply wiring instead.
ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
           "Via1", "Via2", "Via3", "Via4"]

started = time.time()


def note(message):
    print(f"[{time.time() - started:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"BASE LAYERS FAIL: {message}", flush=True)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

# Under klayout they come from -rd NAME=VALUE, under Python as arguments:
# BASE CHANGED OUT [THREADS].
if "base" in globals():
    arguments = {name: str(globals().get(name, "")) for name in ("base", "changed", "out", "threads", "layer_names")}
else:
    values = sys.argv[1:]
    if len(values) not in (3, 4):
        fail("usage: compare_layers.py BASE_GDS CHANGED_GDS OUT_LIST [THREADS]")
    arguments = dict(zip(("base", "changed", "out", "threads"), values))

BASE_GDS = arguments.get("base", "")
CHANGED_GDS = arguments.get("changed", "")
OUT_LIST = arguments.get("out", "")
THREADS = int(arguments.get("threads") or 4)
LAYER_NAMES = arguments.get("layer_names") or os.path.join(
    os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

for label, path in (("base GDS", BASE_GDS), ("changed GDS", CHANGED_GDS)):
    if not path:
        fail(f"no {label} given")
    if not os.path.isfile(path):
        fail(f"cannot read the {label} {path}")
if not OUT_LIST:
    fail("no path given for the mask change list")

# A failed run leaves no list behind.
if os.path.exists(OUT_LIST):
    os.remove(OUT_LIST)

# ------------------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------------------

# The kit's layer properties name each layer and datatype as LAYER.PURPOSE.
if not os.path.isfile(LAYER_NAMES):
    fail(f"cannot read the kit's layer names {LAYER_NAMES}")
try:
    tree = ElementTree.parse(LAYER_NAMES)
except ElementTree.ParseError as error:
    fail(f"cannot parse {LAYER_NAMES}: {error}")

layer_name = {}
purpose_name = {}
for node in tree.getroot().iter():
    source = node.findtext("source")
    full_name = node.findtext("name")
    if not source or not full_name:
        continue
    match = re.match(r"\s*(\d+)/(\d+)", source)
    if not match:
        continue
    number, datatype = int(match.group(1)), int(match.group(2))
    name, _, purpose = full_name.partition(".")
    if layer_name.setdefault(number, name) != name:
        fail(f"the kit names layer {number} both {layer_name[number]} and {name}")
    purpose_name[(number, datatype)] = purpose or "-"
if not layer_name:
    fail(f"{LAYER_NAMES} names no layer")

number_of = {name: number for number, name in layer_name.items()}
unknown = [name for name in ALLOWED if name not in number_of]
if unknown:
    fail(f"the kit has no layer named {', '.join(unknown)}")
allowed_numbers = {number_of[name] for name in ALLOWED}
note(f"{len(layer_name)} layer names from {LAYER_NAMES}")

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops[:5])
        fail(f"{path} has {len(tops)} top cells ({names}), not one")
    note(f"read {path}, top cell {tops[0].name}, {layout.cells()} cells")
    return layout, tops[0]


base_layout, base_top = load(BASE_GDS)
changed_layout, changed_top = load(CHANGED_GDS)

if base_top.name != changed_top.name:
    fail(f"the top cells differ: {base_top.name} in the base, {changed_top.name} in the change")
if abs(base_layout.dbu - changed_layout.dbu) > 1e-12:
    fail(f"the database units differ: {base_layout.dbu} um and {changed_layout.dbu} um")
dbu = base_layout.dbu


# Layers that hold shapes or texts under the top cell
def drawn_layers(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


base_layers = drawn_layers(base_layout, base_top)
changed_layers = drawn_layers(changed_layout, changed_top)
keys = sorted(set(base_layers) | set(changed_layers))

strangers = sorted(key for key in keys if key[0] not in layer_name)
if strangers:
    fail("layers unknown to the kit: " + ", ".join(f"{number}/{datatype}" for number, datatype in strangers))
note(f"{len(keys)} layers drawn, {len(set(base_layers) ^ set(changed_layers))} of them in one file only")

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def layer_index(layout, layers, key):
    if key in layers:
        return layers[key]
    return layout.layer(key[0], key[1])


indexes = {key: (layer_index(base_layout, base_layers, key), layer_index(changed_layout, changed_layers, key))
           for key in keys}


# Heaviest layers first, by their shapes in all cell definitions
def weight(key):
    return sum(cell.shapes(indexes[key][0]).size() for cell in base_layout.each_cell())


keys_by_weight = sorted(keys, key=weight, reverse=True)


def area_um2(region):
    return region.area() * dbu * dbu


# Deep regions keep both hierarchies, so the SRAM arrays and the cells are
# compared once per definition and not once per placement. Texts become small
# boxes that carry their string, so that a moved or renamed label differs as
# geometry does.
def compare(key, store):
    base_index, changed_index = indexes[key]
    before = pya.Region(base_top.begin_shapes_rec(base_index), store)
    after = pya.Region(changed_top.begin_shapes_rec(changed_index), store)
    difference = before ^ after
    added = removed = 0.0
    polygons = 0
    if not difference.is_empty():
        added = area_um2(after - before)
        removed = area_um2(before - after)
        polygons = difference.merged().count()

    base_marks = pya.Texts(base_top.begin_shapes_rec(base_index), store).polygons(1, "text")
    changed_marks = pya.Texts(changed_top.begin_shapes_rec(changed_index), store).polygons(1, "text")
    text_changes = 0
    if not (base_marks.is_empty() and changed_marks.is_empty()):
        same = pya.Region.SamePropertiesConstraint
        text_changes = (base_marks.not_(changed_marks, same).count()
                        + changed_marks.not_(base_marks, same).count())
    return added, removed, polygons, text_changes


# Deep operations run mostly on one thread, so the layers are shared out
# between forked workers that each hold both layouts as read.
def work(tasks, results):
    store = pya.DeepShapeStore()
    store.threads = 1
    while True:
        key = tasks.get()
        if key is None:
            return
        try:
            results.put((key, compare(key, store), None))
        except Exception as error:
            results.put((key, None, f"{type(error).__name__}: {error}"))


context = multiprocessing.get_context("fork")
tasks = context.Queue()
results = context.Queue()
for key in keys_by_weight:
    tasks.put(key)
workers = [context.Process(target=work, args=(tasks, results), daemon=True) for _ in range(max(1, THREADS))]
for worker in workers:
    tasks.put(None)
    worker.start()

measures = {}
while len(measures) < len(keys):
    try:
        key, measure, error = results.get(timeout=10)
    except queue.Empty:
        if not any(worker.is_alive() for worker in workers):
            missing = sorted(set(keys) - set(measures))
            fail(f"the workers stopped before comparing {len(missing)} layers, such as "
                 f"{missing[0][0]}/{missing[0][1]}")
        continue
    if error:
        fail(f"comparing {key[0]}/{key[1]} failed: {error}")
    measures[key] = measure
    added, removed, polygons, text_changes = measure
    label = f"{layer_name[key[0]]}.{purpose_name.get(key, '-')} {key[0]}/{key[1]}"
    if polygons or text_changes:
        note(f"{label}: differs, {added + removed:.3f} um2 in {polygons} polygons, {text_changes} texts")
    else:
        note(f"{label}: equal")
for worker in workers:
    worker.join()
    if worker.exitcode != 0:
        fail(f"a worker ended with exit code {worker.exitcode}")

rows = []
for key in keys:
    added, removed, polygons, text_changes = measures[key]
    if polygons or text_changes:
        rule = "allowed" if key[0] in allowed_numbers else "compared"
        rows.append((layer_name[key[0]], purpose_name.get(key, "-"), f"{key[0]}/{key[1]}", rule,
                     added + removed, added, removed, polygons, text_changes))

# ------------------------------------------------------------------------------
# Mask change list
# ------------------------------------------------------------------------------

heading = ("layer", "purpose", "gds", "rule", "xor (um2)", "added (um2)", "removed (um2)",
           "polygons", "texts")
directory = os.path.dirname(OUT_LIST)
if directory:
    os.makedirs(directory, exist_ok=True)
with open(OUT_LIST, "w") as listing:
    listing.write(f"# base     {os.path.abspath(BASE_GDS)}\n")
    listing.write(f"# changed  {os.path.abspath(CHANGED_GDS)}\n")
    listing.write(f"# top cell {base_top.name} flattened, layers that differ: {len(rows)}\n")
    listing.write("{:<12} {:<9} {:<8} {:<9} {:>14} {:>14} {:>14} {:>9} {:>6}\n".format(*heading))
    for name, purpose, gds, rule, xor, added, removed, polygons, text_changes in rows:
        listing.write(f"{name:<12} {purpose:<9} {gds:<8} {rule:<9} {xor:>14.3f} {added:>14.3f} "
                      f"{removed:>14.3f} {polygons:>9} {text_changes:>6}\n")
note(f"wrote {OUT_LIST}")

faults = [row for row in rows if row[3] == "compared"]
if faults:
    fail(f"{len(faults)} base or top layers differ: "
         + ", ".join(f"{row[0]}.{row[1]} {row[2]}" for row in faults))
print(f"BASE LAYERS PASS: {len(keys) - len(rows)} of {len(keys)} layers equal, "
      f"allowed layers that differ: {len(rows)}", flush=True)

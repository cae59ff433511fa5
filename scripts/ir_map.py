#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py   Static IR drop maps and figures of one workload
# -----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
import numpy
from matplotlib.patches import Rectangle

SUPPLY_V = 1.2
LIMIT_PCT = 2.0
POWER_SCALE = 1.25
WORST_COUNT = 20
BIN_UM = 10.0
BALANCE_PCT = 2.0

# Rail, and whether its drop is a rise above 0 V
RAILS = {"VDD": False, "VSS": True}

PAD_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
PAD_STYLE = {
    "VDD": ("#d62728", "core VDD pad"),
    "VSS": ("#1f77b4", "core VSS pad"),
    "IOVDD": ("#ff9896", "I/O VDD pad"),
    "IOVSS": ("#aec7e8", "I/O VSS pad"),
}


def fail(message):
    raise SystemExit(f"IR FAIL: {message}")


def need_file(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------

def read_run(run, def_path):
    report_path = need_file(run / "report.json")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"{report_path} has no {name} check")

    figures = {name: entry["value"] for name, entry in checks["power"].get("figures", {}).items()}
    if figures.get("power_mw") is None:
        fail(f"{report_path} gives no power_mw")

    total = [item["text"] for item in checks["power"].get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not match:
        fail(f"{report_path} does not name the power check's run, mode and corner")
    workload, mode, corner = match.groups()
    if not corner.startswith("typ"):
        fail(f"{report_path} gives power at {corner}, not at the typical corner")

    # The DEF that draws pads and regions must be the one that the run judged
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    judged = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
    if not judged:
        fail(f"{report_path} names no DEF among its inputs")
    if digest not in judged.values():
        fail(f"{def_path} is not the DEF that {run} judged ({', '.join(judged)})")

    return {
        "workload": workload,
        "mode": mode,
        "corner": corner,
        "power_mw": figures["power_mw"],
        "macro_mw": figures.get("macro_power_mw"),
        "pad_mw": figures.get("pad_power_mw"),
        "power_status": checks["power"].get("status"),
        "ir_status": checks["ir"].get("status"),
        "ir_items": {item["name"]: item for item in checks["ir"].get("items", [])},
    }


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_sizes(lef_paths, cells):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in need_file(Path(path)).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro in cells:
                sizes[macro] = (float(words[1]), float(words[3]))
    missing = sorted(set(cells) - set(sizes))
    if missing:
        fail(f"no LEF gives the size of {', '.join(missing)}")
    return sizes


def place_box(x, y, width, height, orient):
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def orient_rect(x0, y0, x1, y1, orient):
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    xa, ya = turn(x0, y0)
    xb, yb = turn(x1, y1)
    return (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))


def read_def(def_path, lef_paths):
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    unit = None
    die = None
    rows = []
    placed = []
    pins = {rail: [] for rail in RAILS}
    section = None
    pin_net = None
    rect = None

    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "DIEAREA":
                die = float(words[6]) / unit, float(words[7]) / unit
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / unit, y / unit, (x + count * step) / unit))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components":
                match = component.match(line)
                if match and (match.group(2) in PAD_CELLS or match.group(2).startswith("RM_")):
                    name, cell, x, y, orient = match.groups()
                    placed.append((name.replace("\\", ""), cell, float(x) / unit, float(y) / unit, orient))
            elif section == "pins":
                if words[0] == "-":
                    net = words[words.index("NET") + 1] if "NET" in words else words[1]
                    pin_net = net if net in RAILS else None
                elif pin_net and "LAYER" in words:
                    numbers = [float(word) / unit for word in re.findall(r"-?\d+", line.split("(", 1)[1])]
                    rect = (words[words.index("LAYER") + 1], numbers[:4])
                elif pin_net and rect and words[1] in ("FIXED", "PLACED"):
                    x, y = float(words[3]) / unit, float(words[4]) / unit
                    x0, y0, x1, y1 = orient_rect(*rect[1], words[6])
                    pins[pin_net].append((rect[0], (x + x0, y + y0, x + x1, y + y1)))
                    rect = None

    if unit is None or die is None or not rows:
        fail(f"{def_path} has no units, die area or rows")
    sizes = read_sizes(lef_paths, {cell for _, cell, _, _, _ in placed})

    layout = {"die": die, "pads": [], "macros": {}, "pins": pins}
    ys = sorted({row[1] for row in rows})
    row_pitch = min((b - a for a, b in zip(ys, ys[1:])), default=0.0)
    layout["core"] = (min(row[0] for row in rows), ys[0], max(row[2] for row in rows), ys[-1] + row_pitch)
    for name, cell, x, y, orient in placed:
        box = place_box(x, y, *sizes[cell], orient)
        if cell in PAD_CELLS:
            layout["pads"].append((name, PAD_CELLS[cell], box))
        else:
            match = re.search(r"u_mem_(\w+)/u_macro$", name)
            layout["macros"][match.group(1).upper() if match else name] = (name, box)
    for rail in RAILS:
        if not any(kind == rail for _, kind, _ in layout["pads"]):
            fail(f"{def_path} places no {rail} pad")
        if not pins[rail]:
            fail(f"{def_path} has no {rail} pin shapes")
    return layout


# -----------------------------------------------------------------------------
# Floorplan regions
# -----------------------------------------------------------------------------

def read_floorplan(spec_path):
    lines = need_file(spec_path).read_text().splitlines()
    start = next((i for i, line in enumerate(lines[:-1])
                  if re.match(r"^\d+ Floorplan$", line) and re.match(r"^=+$", lines[i + 1])), None)
    if start is None:
        fail(f"{spec_path} has no Floorplan section")
    rules = 0
    regions = []
    for line in lines[start + 2:]:
        if re.match(r"^\d+ \S", line):
            break
        if re.match(r"^=+( +=+)+ *$", line):
            rules += 1
            columns = [match.start() for match in re.finditer(r"=+", line)]
            if rules == 3:
                break
            continue
        if rules == 2 and line.strip():
            name = line[:columns[1]].strip()
            text = line[columns[1]:columns[2] if len(columns) > 2 else None].strip()
            if name:
                regions.append([name, text])
            elif regions:
                regions[-1][1] += " " + text
    if not any(name.startswith("Row") for name, _ in regions):
        fail(f"{spec_path} has no floorplan table of rows and bands")
    return regions


def build_regions(spec_regions, layout):
    # Rows span their macros as the DEF places them, bands fill the rest
    macros = layout["macros"]
    core = layout["core"]
    regions = []
    for name, text in spec_regions:
        if not name.startswith("Row"):
            regions.append({"name": name, "members": [], "span": None})
            continue
        members = re.findall(r"(\w+) \((west|east)\)", text)
        if not members:
            fail(f"the specification's {name} names no macros")
        for member, _ in members:
            if member not in macros:
                fail(f"the DEF has no macro {member} of the specification's {name}")
        boxes = {side: macros[member][1] for member, side in members}
        if "west" in boxes and "east" in boxes and boxes["west"][0] >= boxes["east"][0]:
            fail(f"{name}: the DEF places its west macro east of its east one")
        low = min(box[1] for box in boxes.values())
        high = max(box[3] for box in boxes.values())
        if high - low > max(box[3] - box[1] for box in boxes.values()) + 1.0:
            fail(f"{name}: its macros do not stand in one row in the DEF")
        regions.append({"name": name, "members": [member for member, _ in members], "span": (low, high)})

    rows = [region for region in regions if region["span"]]
    for upper, lower in zip(rows, rows[1:]):
        if lower["span"][1] > upper["span"][0] + 1.0:
            fail(f"the DEF places {lower['name']} above {upper['name']}")

    # The halo strip between two adjacent rows is a region of its own
    spans = []
    ceiling = core[3]
    for index, region in enumerate(regions):
        if region["span"] is None:
            following = next((other for other in regions[index + 1:] if other["span"]), None)
            floor = following["span"][1] if following else core[1]
            spans.append((region["name"], floor, ceiling, []))
        else:
            low, high = region["span"]
            if index > 0 and regions[index - 1]["span"] and high < ceiling:
                above = regions[index - 1]
                spans.append((f"between {above['name']} and {region['name']}", high, ceiling,
                              above["members"] + region["members"]))
            spans.append((region["name"], low, high, region["members"]))
        ceiling = spans[-1][1]
    return spans


def region_of(x, y, spans, layout):
    core = layout["core"]
    if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
        edge = min(x, y, layout["die"][0] - x, layout["die"][1] - y)
        return "core ring" if edge > core[0] - 40.0 else "pad ring"
    over = next((short for short, (_, box) in layout["macros"].items()
                 if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)
    for name, low, high, members in spans:
        if not low <= y <= high:
            continue
        if over:
            return f"{name}, {over}"
        if members:
            # Macros stand flush with the core edges, so what lies between them is the corridor
            boxes = [layout["macros"][member][1] for member in members]
            west = max((box[2] for box in boxes if box[0] < (core[0] + core[2]) / 2.0), default=core[0])
            east = min((box[0] for box in boxes if box[0] >= (core[0] + core[2]) / 2.0), default=core[2])
            return f"{name}, {'west' if x < west else 'east' if x > east else 'corridor'}"
        third = (x - core[0]) / (core[2] - core[0])
        return f"{name}, {'west' if third < 1 / 3 else 'east' if third > 2 / 3 else 'centre'}"
    return "core"


# -----------------------------------------------------------------------------
# Drop and currents
# -----------------------------------------------------------------------------

def read_voltages(path, ground):
    names, xs, ys, drops = [], [], [], []
    with open(need_file(path), newline="") as handle:
        table = csv.DictReader(handle)
        columns = {"Instance", "X location", "Y location", "Voltage"}
        if not columns <= set(table.fieldnames or []):
            fail(f"{path} lacks the columns {', '.join(sorted(columns))}")
        for row in table:
            # Filler cells draw no current and only repeat their neighbours
            if row["Instance"].startswith("FILLER"):
                continue
            volts = float(row["Voltage"])
            names.append(row["Instance"].replace("\\", ""))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1000.0 * (volts if ground else SUPPLY_V - volts))
    if not names:
        fail(f"{path} holds no pins")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def source_currents(path, sources):
    # Current enters at each source shape, so it is the sum over the segments
    # that leave that shape.
    totals = [0.0] * len(sources)
    with open(need_file(path), newline="") as handle:
        table = csv.reader(handle)
        header = next(table, None)
        if not header or len(header) != 7:
            fail(f"{path} is not a table of segments")
        for row in table:
            x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            for index, (_, (left, bottom, right, top)) in enumerate(sources):
                first = left <= x0 <= right and bottom <= y0 <= top
                second = left <= x1 <= right and bottom <= y1 <= top
                if first != second:
                    totals[index] += abs(amps)
    return totals


def pad_of(source_box, pads):
    centre_x = (source_box[0] + source_box[2]) / 2.0
    centre_y = (source_box[1] + source_box[3]) / 2.0
    return min(pads, key=lambda pad: math.hypot((pad[2][0] + pad[2][2]) / 2.0 - centre_x,
                                                 (pad[2][1] + pad[2][3]) / 2.0 - centre_y))


# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

def draw_map(path, title, rail, xs, ys, drops, scale_mv, layout):
    die_x, die_y = layout["die"]
    columns, rows = int(math.ceil(die_x / BIN_UM)), int(math.ceil(die_y / BIN_UM))
    grid = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(grid, (numpy.clip((ys / BIN_UM).astype(int), 0, rows - 1),
                            numpy.clip((xs / BIN_UM).astype(int), 0, columns - 1)), drops)
    grid[numpy.isneginf(grid)] = numpy.nan

    figure, axes = pyplot.subplots(figsize=(7.6, 7.0), dpi=130)
    palette = matplotlib.colormaps["inferno"].copy()
    palette.set_bad("#e8e8e8")
    image = axes.imshow(grid, origin="lower", extent=(0, die_x, 0, die_y), cmap=palette,
                        vmin=0.0, vmax=scale_mv, interpolation="nearest")
    bar = figure.colorbar(image, ax=axes, fraction=0.046, pad=0.03)
    bar.set_label(f"{rail} static drop (mV)")

    for short, (_, box) in layout["macros"].items():
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False,
                                 edgecolor="#4aa3a3", linewidth=0.7))
        axes.text((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0, short, color="#4aa3a3",
                  fontsize=7, ha="center", va="center")

    shown = set()
    for name, kind, box in layout["pads"]:
        colour, label = PAD_STYLE[kind]
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], facecolor=colour,
                                 edgecolor="black", linewidth=1.2 if kind == rail else 0.4,
                                 label=None if kind in shown else label))
        shown.add(kind)

    axes.add_patch(Rectangle((0, 0), 0, 0, facecolor=palette.get_bad(), edgecolor="black", linewidth=0.4,
                             label="no supply pin"))
    worst = int(numpy.argmax(drops))
    axes.plot(xs[worst], ys[worst], marker="x", color="#00c000", markersize=9, mew=2,
              linestyle="none", label=f"worst pin, {drops[worst]:.2f} mV")
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.07), ncol=3, fontsize=7, frameon=False)
    axes.set_xlim(0, die_x)
    axes.set_ylim(0, die_y)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    figure.savefig(path, bbox_inches="tight")
    pyplot.close(figure)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--label", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spec", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--virus-run", type=Path)
    args = parser.parse_args()

    # Every input is looked for before the long reads
    for rail in RAILS:
        need_file(args.run / "ir" / f"{rail}.voltage.csv")
        need_file(args.run / "ir" / f"{rail}.current.csv")
    need_file(args.def_path)
    run = read_run(args.run, args.def_path)
    virus = read_run(args.virus_run, args.def_path) if args.virus_run else None
    layout = read_def(args.def_path, args.lef)
    regions = build_regions(read_floorplan(args.spec), layout)
    args.out.mkdir(parents=True, exist_ok=True)

    # Power at the typical corner
    limit_mv = LIMIT_PCT / 100.0 * SUPPLY_V * 1000.0
    lines = [
        f"Workload        {args.label}: {run['workload']}, mode {run['mode']}",
        f"Run             {args.run} (power {run['power_status']}, ir {run['ir_status']})",
        f"Layout          {args.def_path}",
        f"Corner          {run['corner']}",
        f"Power           {run['power_mw']:.2f} mW",
    ]
    if run["macro_mw"] is not None:
        pad_mw = run["pad_mw"] or 0.0
        lines.append(f"  macros        {run['macro_mw']:.2f} mW")
        lines.append(f"  logic         {run['power_mw'] - run['macro_mw'] - pad_mw:.2f} mW"
                     + ("" if run["pad_mw"] is not None else " (pads included, the run gives no pad power)"))
    else:
        lines.append("  macros        not reported by the run")
    if run["pad_mw"] is not None:
        lines.append(f"  pads          {run['pad_mw']:.2f} mW")
    if virus:
        if run["power_mw"] > virus["power_mw"]:
            fail(f"{args.run} draws {run['power_mw']:.2f} mW, more than the virus run "
                 f"{args.virus_run} ({virus['power_mw']:.2f} mW)")
        lines.append(f"Virus           {virus['power_mw']:.2f} mW in {args.virus_run}, "
                     f"{virus['power_mw'] / run['power_mw']:.2f} times this workload")

    # Currents per core supply pad
    reference = virus or run
    for rail in RAILS:
        count = sum(1 for pad in layout["pads"] if pad[1] == rail)
        line = (f"{rail} pads        {count} in the DEF, {reference['power_mw'] / SUPPLY_V / count:.2f} mA each "
                f"on average at the virus power ({reference['power_mw']:.2f} mW)")
        if virus:
            line += f", {run['power_mw'] / SUPPLY_V / count:.2f} mA at this workload's"
        lines.append(line)

    rail_lines = []
    results = {}
    for rail, ground in RAILS.items():
        names, xs, ys, drops = read_voltages(args.run / "ir" / f"{rail}.voltage.csv", ground)
        results[rail] = (names, xs, ys, drops)

        sources = layout["pins"][rail]
        pads = [pad for pad in layout["pads"] if pad[1] == rail]
        if len(sources) != len(pads):
            fail(f"{rail} has {len(sources)} pin shapes in the DEF and {len(pads)} pads")
        owners = [pad_of(box, pads)[0] for _, box in sources]
        if len(set(owners)) != len(owners):
            fail(f"{rail}: two pin shapes lie nearest the same pad")
        currents = source_currents(args.run / "ir" / f"{rail}.current.csv", sources)
        total_ma = 1000.0 * sum(currents)
        if run["pad_mw"] is not None:
            expected_ma = (run["power_mw"] - run["pad_mw"]) / SUPPLY_V
            if abs(total_ma - expected_ma) > BALANCE_PCT / 100.0 * expected_ma:
                fail(f"{rail}: the pad currents add to {total_ma:.2f} mA, while the run's cell power "
                     f"gives {expected_ma:.2f} mA")
            balance = f", cell power gives {expected_ma:.2f} mA"
        else:
            balance = ", not compared with the power, since the run gives no pad power"
        rail_lines.append(f"{rail} pad currents at this workload's power, {total_ma:.2f} mA in all{balance}")
        for owner, amps in sorted(zip(owners, currents), key=lambda pair: -pair[1]):
            rail_lines.append(f"  {owner:22s} {1000.0 * amps:7.2f} mA")

    # Worst instances and maps
    scale_mv = max(float(results[rail][3].max()) for rail in RAILS)
    for rail in RAILS:
        names, xs, ys, drops = results[rail]
        worst_of = {}
        for index in numpy.argsort(-drops):
            worst_of.setdefault(names[index], index)
            if len(worst_of) == WORST_COUNT:
                break
        width = max(len(name) for name in worst_of)
        table = [f"{'Instance':{width}s} {'x um':>8s} {'y um':>8s} {'mV':>6s} {'%':>6s} "
                 f"{'x1.25 mV':>8s} {'x1.25 %':>7s}  Region"]
        for name, index in worst_of.items():
            drop = drops[index]
            table.append(f"{name:{width}s} {xs[index]:8.1f} {ys[index]:8.1f} {drop:6.2f} "
                         f"{100.0 * drop / (SUPPLY_V * 1000.0):6.3f} {POWER_SCALE * drop:8.2f} "
                         f"{100.0 * POWER_SCALE * drop / (SUPPLY_V * 1000.0):7.3f}  "
                         f"{region_of(xs[index], ys[index], regions, layout)}")
        (args.out / f"{rail}_worst.txt").write_text("\n".join(table) + "\n")

        worst = float(drops.max())
        first = next(iter(worst_of))
        lines.append(f"{rail} drop        {worst:.2f} mV ({100.0 * worst / (SUPPLY_V * 1000.0):.3f}%) at "
                     f"{first}, {region_of(xs[worst_of[first]], ys[worst_of[first]], regions, layout)}")
        lines.append(f"  x{POWER_SCALE} power   {POWER_SCALE * worst:.2f} mV "
                     f"({100.0 * POWER_SCALE * worst / (SUPPLY_V * 1000.0):.3f}%), limit {limit_mv:.0f} mV "
                     f"({LIMIT_PCT:.0f}% of {SUPPLY_V} V), {limit_mv / (POWER_SCALE * worst):.1f} times below it")
        item = run["ir_items"].get(f"drop/{rail}")
        if item:
            lines.append(f"  sign-off      {item['status']}: {item['text']}")

        title = f"{args.label}: {rail} static IR drop at {run['power_mw']:.1f} mW\nrun {args.run}"
        draw_map(args.out / f"{rail}.png", title, rail, xs, ys, drops, scale_mv, layout)

    summary = "\n".join(lines + rail_lines) + "\n"
    (args.out / "summary.txt").write_text(summary)
    print(summary, end="")
    print(f"maps, worst instances and summary in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

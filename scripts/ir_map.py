#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py   Static IR drop map and worst instances per rail
# -----------------------------------------------------------------------------

import argparse
import csv
import math
import struct
import sys
import zlib

SUPPLY_V = 1.2
IMAGE_PX = 400


def read_pins(path):
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            # Filler cells draw no current and only repeat their neighbours
            if row["Instance"].startswith("FILLER"):
                continue
            pins.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                         float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return pins


def drop_mv(voltage, ground):
    # A ground rail rises above 0 V, a supply rail falls below the supply
    if ground:
        return voltage * 1000.0
    return (SUPPLY_V - voltage) * 1000.0


def colour(fraction):
    # Blue through green and yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 140)), (0.35, (20, 170, 80)), (0.7, (240, 220, 30)), (1.0, (220, 30, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--die-um", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--png", required=True)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    pins = read_pins(args.voltage_csv)
    drops = [(drop_mv(volts, args.ground), name, x, y) for name, x, y, volts in pins]
    limit_mv = args.limit_pct / 100.0 * SUPPLY_V * 1000.0

    # Worst drop in each bin
    bin_um = args.die_um / IMAGE_PX
    grid = [[None] * IMAGE_PX for _ in range(IMAGE_PX)]
    for drop, _, x, y in drops:
        column = min(int(x / bin_um), IMAGE_PX - 1)
        row = min(int((args.die_um - y) / bin_um), IMAGE_PX - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Colour scale runs from zero to the worst drop, so the hot spot is red
    scale_mv = max(max(drop for drop, _, _, _ in drops), 1e-3)
    pixels = [[(0, 0, 0) if cell is None else colour(cell / scale_mv) for cell in row] for row in grid]
    write_png(args.png, IMAGE_PX, IMAGE_PX, pixels)

    drops.sort(reverse=True)
    worst = drops[0][0]
    print(f"rail {args.rail}: {len(drops)} pins, worst drop {worst:.2f} mV "
          f"({100.0 * worst / (SUPPLY_V * 1000.0):.3f} %), limit {limit_mv:.1f} mV, "
          f"map {args.png} (black: no pin, blue: 0 mV, red: {scale_mv:.2f} mV)")
    print(f"{'instance':48s} {'x um':>9s} {'y um':>9s} {'drop mV':>8s}")
    for drop, name, x, y in drops[:args.worst]:
        print(f"{name:48s} {x:9.1f} {y:9.1f} {drop:8.2f}")
    return 0 if worst <= limit_mv and not math.isnan(worst) else 1


if __name__ == "__main__":
    sys.exit(main())

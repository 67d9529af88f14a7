#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

BIN_UM = 10.0
SCALE = 2


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def colour(fraction):
    # dark blue through green and yellow to red, for no drop up to the worst drop
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description="drop map and worst nodes of one rail from a voltage file")
    parser.add_argument("csv", help="analyze_power_grid voltage file (Instance,Terminal,Layer,X location,Y location,Voltage)")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=1.08)
    parser.add_argument("--die-um", type=float, default=2800.0)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()

    nodes = []
    with open(options.csv, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{options.csv} does not start with the voltage file's header")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{options.csv} line {number} not understood: {row}")
            drop = options.supply - volts if options.rail == "VDD" else volts
            nodes.append((drop, row[0], row[2], x, y))
    if not nodes:
        fail(f"{options.csv} has no nodes")

    worst = max(drop for drop, *_ in nodes)
    if worst <= 0:
        fail(f"{options.rail} shows no drop")
    bins = int(options.die_um / BIN_UM)
    grid = [[None] * bins for _ in range(bins)]
    for drop, _, _, x, y in nodes:
        column = min(bins - 1, max(0, int(x / BIN_UM)))
        row = min(bins - 1, max(0, int(y / BIN_UM)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    rows = []
    for row in reversed(range(bins)):
        line = []
        for column in range(bins):
            value = grid[row][column]
            pixel = (245, 245, 245) if value is None else colour(max(0.0, value) / worst)
            line.extend(pixel * SCALE)
        rows.extend([line] * SCALE)
    write_png(options.out, bins * SCALE, bins * SCALE, rows)

    print(f"{options.rail}: {len(nodes)} nodes, worst drop {worst * 1000:.2f} mV ({100 * worst / options.supply:.2f}% of "
          f"{options.supply} V); map {options.out}, {BIN_UM:.0f} um a bin, red at the worst drop")
    for drop, instance, layer, x, y in sorted(nodes, reverse=True)[:options.worst]:
        print(f"  {drop * 1000:7.2f} mV  {instance} ({layer}) at ({x:.1f}, {y:.1f}) um")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of a static IR map: the drop at each cell's supply pin, from a voltage CSV of analyze_power_grid."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--nominal", type=float, default=0.7, help="supply voltage in V (0 for a ground net)")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    args = parser.parse_args()

    if not args.voltages.is_file():
        sys.exit(f"error: no voltage map {args.voltages}")
    xs, ys, drops = [], [], []
    with args.voltages.open() as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(args.nominal - float(row["Voltage"])))
    if not drops:
        sys.exit(f"error: {args.voltages} holds no pin")

    # Worst drop in each pixel, the die's origin at the bottom left
    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)
    columns = np.floor(xs * args.pixels_per_um).astype(int)
    rows = np.floor(ys * args.pixels_per_um).astype(int)
    width, height = columns.max() + 1, rows.max() + 1
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, (height - 1 - rows, columns), drops)

    worst = drops.max()
    pixels = np.full((height, width, 3), 255, dtype=np.uint8)
    filled = grid >= 0
    pixels[filled] = colour(grid[filled] / worst if worst > 0 else grid[filled])
    write_png(args.out, pixels)
    print(f"FIGURE ir_worst_drop_mv {worst * 1000:.2f}")
    print(f"{args.out}: {width} x {height} pixels, blue no drop, red {worst * 1000:.2f} mV")


if __name__ == "__main__":
    main()

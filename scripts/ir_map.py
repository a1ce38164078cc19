#!/usr/bin/env python3
"""IR drop map of one rail as a PNG."""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, rail, supply):
    """Return a list of (x, y, drop in volts) from sign-off's voltage CSV."""
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no rows in {path}")
    return points


def colour(fraction):
    """Map 0..1 to dark blue, green, yellow and red."""
    stops = [(0.0, (20, 20, 90)), (0.33, (30, 160, 60)), (0.66, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    """Write rows of RGB tuples as an 8-bit PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="sign-off's RAIL.voltage.csv")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts (default 0.7)")
    parser.add_argument("--limit-pct", type=float, default=1.9, help="drop at full red, percent of supply")
    parser.add_argument("--pixels-per-um", type=float, default=1.5)
    args = parser.parse_args()

    points = read_drops(args.csv, args.rail, args.supply)
    x_max = max(point[0] for point in points)
    y_max = max(point[1] for point in points)
    width = int(x_max * args.pixels_per_um) + 1
    height = int(y_max * args.pixels_per_um) + 1

    # worst drop in each pixel
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int(x * args.pixels_per_um)
        row = height - 1 - int(y * args.pixels_per_um)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    full_scale = args.supply * args.limit_pct / 100
    pixels = [[(0, 0, 0) if drop is None else colour(min(max(drop / full_scale, 0.0), 1.0)) for drop in row]
              for row in worst]
    write_png(args.png, width, height, pixels)
    top = max(points, key=lambda point: point[2])
    print(f"ir_map: {args.rail} {len(points)} nodes, worst {top[2] * 1000:.2f} mV "
          f"({100 * top[2] / args.supply:.2f}%) at {top[0]:.3f} {top[1]:.3f} um, "
          f"full red at {full_scale * 1000:.1f} mV; wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""IR drop map"""
import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Draw a supply net's static drop from a sign-off voltage table.")
parser.add_argument("table", help="ir/NET.voltage.csv of a sign-off run")
parser.add_argument("png", help="picture to write")
parser.add_argument("--supply", type=float, default=0.63, help="supply voltage of the power corner in V")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage itself")
parser.add_argument("--grid", type=float, default=1.0, help="bin size in um")
parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
args = parser.parse_args()


def column(header, names):
    for index, name in enumerate(header):
        if name.strip().lower() in names:
            return index
    sys.exit(f"ir_map: FAIL no column among {sorted(names)} in {args.table}: {header}")


# Read the points
with open(args.table, newline="") as handle:
    rows = list(csv.reader(handle))
if len(rows) < 2:
    sys.exit(f"ir_map: FAIL {args.table} holds no points")
header = rows[0]
x_column = column(header, {"x", "x_um", "x location"})
y_column = column(header, {"y", "y_um", "y location"})
v_column = column(header, {"voltage", "v", "voltage_v", "volts"})
points = []
for number, row in enumerate(rows[1:], start=2):
    try:
        points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
    except (ValueError, IndexError):
        sys.exit(f"ir_map: FAIL line {number} of {args.table} does not parse: {row}")

# Bin the worst drop of each square
drops = [(x, y, v if args.ground else args.supply - v) for x, y, v in points]
x_min = min(p[0] for p in drops)
y_min = min(p[1] for p in drops)
columns = int((max(p[0] for p in drops) - x_min) / args.grid) + 1
lines = int((max(p[1] for p in drops) - y_min) / args.grid) + 1
bins = [[None] * columns for _ in range(lines)]
for x, y, drop in drops:
    i = int((y - y_min) / args.grid)
    j = int((x - x_min) / args.grid)
    if bins[i][j] is None or drop > bins[i][j]:
        bins[i][j] = drop
worst = max(p[2] for p in drops)
print(f"ir_map: {len(drops)} points, worst drop {worst * 1000:.2f} mV "
      f"({100 * worst / args.supply:.3f}% of {args.supply} V), {columns}x{lines} bins")


# Colour from blue (no drop) through green and yellow to red (worst)
def colour(drop):
    if drop is None:
        return (255, 255, 255)
    t = 0.0 if worst <= 0 else max(0.0, min(1.0, drop / worst))
    stops = [(0.0, (40, 60, 200)), (0.4, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


# Write the picture, north up
raw = bytearray()
for i in reversed(range(lines)):
    line = bytearray()
    for j in range(columns):
        line += bytes(colour(bins[i][j])) * args.scale
    for _ in range(args.scale):
        raw += b"\x00" + line


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * args.scale, lines * args.scale, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"ir_map: wrote {args.png}")

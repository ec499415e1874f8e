#!/usr/bin/env python3
"""Draw a static IR-drop map from sign-off's per-pin voltages as a PNG."""
import argparse
import csv
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
parser.add_argument("png")
parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the rise above 0 V")
parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
parser.add_argument("--scale", type=float, default=1.0, help="drop in percent of supply at the top of the colour scale")
args = parser.parse_args()

worst = {}
width = height = 0
with open(args.voltages, newline="") as table:
    for row in csv.DictReader(table):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = volts if args.ground else args.supply - volts
        column = int(x / args.bin)
        line = int(y / args.bin)
        width = max(width, column + 1)
        height = max(height, line + 1)
        key = (column, line)
        worst[key] = max(worst.get(key, 0.0), drop)
if not worst:
    raise SystemExit(f"no pin voltages in {args.voltages}")

# blue (no drop) through green and yellow to red (the scale's top)
def colour(drop):
    share = min(1.0, max(0.0, 100.0 * drop / args.supply / args.scale))
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 80)), (0.66, (230, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return bytes(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])

rows = []
for line in range(height - 1, -1, -1):
    pixels = bytearray(b"\x00")
    for column in range(width):
        drop = worst.get((column, line))
        pixels += colour(drop) if drop is not None else b"\x10\x10\x10"
    rows.append(bytes(pixels))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(args.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))

peak = max(worst.values())
print(f"{args.voltages}: worst drop {1000 * peak:.2f} mV ({100 * peak / args.supply:.3f}% of {args.supply} V), "
      f"map {width} x {height} bins of {args.bin} um, red at {args.scale}%")

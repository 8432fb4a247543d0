import argparse
import csv
import os
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--voltages", required=True, help="sign-off's ir/NET.voltage.csv")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the rise above 0 V")
parser.add_argument("--scale", type=float, default=4.0, help="drop in percent at the top of the colour scale")
parser.add_argument("--bin", type=float, default=1.0, help="um a pixel")
parser.add_argument("--zoom", type=int, default=3)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

if not os.path.isfile(arguments.voltages):
    sys.exit(f"drop-map: no {arguments.voltages}")
points = []
with open(arguments.voltages) as table:
    reader = csv.DictReader(table)
    for row in reader:
        try:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        except (KeyError, ValueError):
            sys.exit(f"drop-map: unparsed row in {arguments.voltages}: {row}")
        drop = volts if arguments.ground else arguments.supply - volts
        points.append((x, y, 100 * drop / arguments.supply))
if not points:
    sys.exit(f"drop-map: no pin voltages in {arguments.voltages}")

# worst drop in each bin
width = int(max(x for x, _, _ in points) / arguments.bin) + 2
height = int(max(y for _, y, _ in points) / arguments.bin) + 2
worst = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column, row = int(x / arguments.bin), int(y / arguments.bin)
    if worst[row][column] is None or drop > worst[row][column]:
        worst[row][column] = drop


# blue through green and yellow to red, grey where no pin lies
def colour(drop):
    if drop is None:
        return (40, 40, 40)
    level = max(0.0, min(1.0, drop / arguments.scale))
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (230, 220, 0)), (1.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


zoom = arguments.zoom
raw = bytearray()
for row in reversed(range(height)):
    line = bytearray([0])
    for column in range(width):
        line += bytes(colour(worst[row][column])) * zoom
    raw += bytes(line) * zoom


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width * zoom, height * zoom, 8, 2, 0, 0, 0)
with open(arguments.out, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                + chunk(b"IEND", b""))
peak = max(drop for _, _, drop in points)
print(f"drop map {arguments.out}: {len(points)} pins, worst {peak:.2f}%, colour scale 0 to {arguments.scale:.1f}%")

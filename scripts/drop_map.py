"""Drop map of a sign-off IR run: a small PNG of the worst drop in each bin, and the hot spots.

usage: python3 scripts/drop_map.py IR_DIR NOMINAL_V PNG [UM_PER_BIN] [PIXELS_PER_BIN]

IR_DIR holds the run's VDD.voltage.csv and VSS.voltage.csv. A bin shows the larger of the VDD drop
and the VSS rise among the instance terminals in it, from blue (none) to red (the worst in the block).
"""

import csv
import struct
import sys
import zlib

ir_dir, nominal, png_file = sys.argv[1], float(sys.argv[2]), sys.argv[3]
um_per_bin = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
zoom = int(sys.argv[5]) if len(sys.argv) > 5 else 1

# worst drop per terminal, in mV
drops = {}
places = {}
for net in ("VDD", "VSS"):
    path = f"{ir_dir}/{net}.voltage.csv"
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"no terminals in {path}")
    for row in rows:
        volts = float(row["Voltage"])
        drop = (nominal - volts if net == "VDD" else volts) * 1000.0
        key = row["Instance"]
        places[key] = (float(row["X location"]), float(row["Y location"]))
        drops[key] = max(drops.get(key, 0.0), drop)

# bins
width = int(max(x for x, _ in places.values()) / um_per_bin) + 1
height = int(max(y for _, y in places.values()) / um_per_bin) + 1
grid = [[None] * width for _ in range(height)]
for key, (x, y) in places.items():
    column, row = int(x / um_per_bin), int(y / um_per_bin)
    if grid[row][column] is None or drops[key] > grid[row][column]:
        grid[row][column] = drops[key]
worst = max(drops.values())


def colour(drop):
    if drop is None:
        return (255, 255, 255)
    level = drop / worst if worst > 0 else 0.0
    return (int(255 * level), int(80 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))


lines = [bytes(v for drop in grid[row] for v in colour(drop) * zoom) for row in reversed(range(height))]
raw = b"".join(b"\x00" + line for line in lines for _ in range(zoom))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width * zoom, height * zoom, 8, 2, 0, 0, 0)
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

# hot spots: the worst terminal of each of the five worst 10 um squares
squares = {}
for key, (x, y) in places.items():
    square = (int(x // 10), int(y // 10))
    if square not in squares or drops[key] > drops[squares[square]]:
        squares[square] = key
print(f"worst drop {worst:.2f} mV ({100 * worst / (1000 * nominal):.3f}% of {nominal} V), {len(drops)} instances")
for square, key in sorted(squares.items(), key=lambda item: -drops[item[1]])[:5]:
    x, y = places[key]
    print(f"hot spot {drops[key]:.2f} mV at ({x:.1f}, {y:.1f}) um, {key}")

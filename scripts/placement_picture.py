# Small PNG of a placed level: macros, and standard cells coloured by unit
# usage: openroad -no_init -no_splash -python -exit scripts/placement_picture.py DATABASE PNG [PIXELS_PER_UM]

import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
pixels_per_um = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
width = int(die.dx() / scale * pixels_per_um) + 1
height = int(die.dy() / scale * pixels_per_um) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour, outline=None):
    x0 = int(box.xMin() / scale * pixels_per_um)
    x1 = int(box.xMax() / scale * pixels_per_um)
    y0 = int(box.yMin() / scale * pixels_per_um)
    y1 = int(box.yMax() / scale * pixels_per_um)
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = image[height - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, width)):
            edge = x in (x0, x1) or y in (y0, y1)
            row[x] = outline if outline and edge else colour


# units by instance name; the tile's own units first, then the top's
units = [
    ("u_north", (60, 110, 230)), ("u_south", (0, 170, 170)), ("u_network", (220, 50, 50)),
    ("u_export", (40, 160, 60)), ("u_load", (40, 160, 60)), ("u_rounds", (240, 150, 0)),
    ("g_link", (60, 110, 230)), ("u_union", (220, 50, 50)), ("u_emitter", (40, 160, 60)),
    ("u_regs", (150, 60, 190)), ("u_apb", (150, 60, 190)), ("request_", (150, 60, 190)),
    ("response_", (150, 60, 190)), ("u_epoch", (240, 150, 0)), ("u_arbiter", (240, 150, 0)),
    ("desc_write", (240, 150, 0)), ("u_bist", (0, 170, 170)),
]

# macros
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        colour = (200, 200, 200) if master.getName() == "cmu_tile" else (250, 200, 120)
        fill(inst.getBBox(), colour, (80, 80, 80))

# standard cells
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    colour = (110, 110, 110)
    for prefix, unit_colour in units:
        if inst.getName().startswith(prefix):
            colour = unit_colour
    fill(inst.getBBox(), colour)

# PNG without an imaging package
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as handle:
    handle.write(png)
print(f"{sys.argv[2]}: {width} x {height}")

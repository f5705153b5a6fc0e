# Draws a placed database as a small PNG: partitions and macros, and cells coloured by unit.
import struct
import sys
import zlib

import odb

COLOURS = [
    ("u_pt_stage1", (220, 60, 60)),
    ("u_pt_stage2", (60, 90, 220)),
    ("u_ring_stop", (40, 170, 70)),
    ("u_bank", (150, 150, 150)),
    ("spare_", (230, 160, 20)),
    # slice registers
    ("u_priority", (60, 90, 220)),
    ("u_engine", (220, 60, 60)),
    ("u_config", (40, 170, 70)),
    # front-end registers
    ("u_set0", (60, 90, 220)),
    ("u_set1", (120, 60, 200)),
    ("thermometer_count", (220, 60, 60)),
    ("lu_", (220, 60, 60)),
]
CELL = (40, 40, 40)
MACRO = (200, 200, 200)
MACRO_EDGE = (90, 90, 90)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    return next((colour for prefix, colour in COLOURS if name.startswith(prefix)), CELL)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour, edge=None):
    box = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(width, x1)):
            border = edge and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(edge if border else colour)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), MACRO, MACRO_EDGE)
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
        fill(inst.getBBox(), colour_of(inst.getName()))
write_png(sys.argv[2], pixels, width, height)
print(f"wrote {sys.argv[2]} ({width} x {height})")

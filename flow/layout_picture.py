# Layout picture of a placed or routed database, cells coloured by unit, macros in grey.
# Run as: openroad -python -no_init flow/layout_picture.py DATABASE.odb PICTURE.png [WIDTH]
import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

units = {
    "u_framing": (230, 120, 40),
    "u_phase_engine": (200, 40, 40),
    "u_template_projection": (150, 60, 170),
    "u_pass_control/g_lane": (40, 130, 220),
    "u_pass_control": (40, 170, 160),
    "u_score": (220, 190, 40),
    "u_result_stream": (120, 200, 60),
    "u_axil_slave": (240, 120, 190),
    "u_regs": (240, 120, 190),
    "u_memory_access": (120, 120, 120),
}
other = (170, 170, 170)
macro_colour = (90, 90, 90)
background = (255, 255, 255)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[background for _ in range(width)] for _ in range(height)]


def colour_of(name):
    for prefix, colour in units.items():
        if name.startswith(prefix):
            return colour
    return other


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


# standard cells, then macros on top
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
        continue
    fill(instance.getBBox(), colour_of(instance.getName().replace("\\", "")))
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), macro_colour)

# core outline
core = block.getCoreArea()
for x in range(width):
    for y in (core.yMin(), core.yMax()):
        row = int((y - die.yMin()) * scale)
        if 0 <= row < height:
            pixels[height - 1 - row][x] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
with open(picture_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        stream.write(struct.pack(">I", len(data)) + kind + data)
        stream.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

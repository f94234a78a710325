# Layout picture of a placed or routed database, cells coloured by unit, macros in grey, with a legend.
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
ink = (0, 0, 0)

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


def paint(x0, y0, x1, y1, colour):
    for y in range(max(0, y0), min(len(pixels) - 1, y1) + 1):
        row = pixels[y]
        for x in range(max(0, x0), min(width - 1, x1) + 1):
            row[x] = colour


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = height - 1 - int((box.yMax() - die.yMin()) * scale)
    y1 = height - 1 - int((box.yMin() - die.yMin()) * scale)
    paint(x0, max(0, y0), x1, min(height - 1, y1), colour)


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
left = int((core.xMin() - die.xMin()) * scale)
right = int((core.xMax() - die.xMin()) * scale)
top = height - 1 - int((core.yMax() - die.yMin()) * scale)
bottom = height - 1 - int((core.yMin() - die.yMin()) * scale)
for x0, y0, x1, y1 in ((left, top, right, top), (left, bottom, right, bottom),
                       (left, top, left, bottom), (right, top, right, bottom)):
    paint(x0, y0, x1, y1, ink)

# legend font, 5x7 glyphs with two rows for descenders, drawn twice their size
font = {
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    " ": "..... ..... ..... ..... ..... ..... .....",
    "?": ".###. #...# ....# ...#. ..#.. ..... ..#..",
}
dot = 2
advance = 6 * dot
swatch = 7 * dot
pitch = 12 * dot
margin = 10


def write(x, y, text):
    for char in text:
        glyph = font.get(char) or font.get(char.lower()) or font["?"]
        for r, bits in enumerate(glyph.split()):
            for c, bit in enumerate(bits):
                if bit == "#":
                    paint(x + c * dot, y + r * dot, x + c * dot + dot - 1, y + r * dot + dot - 1, ink)
        x += advance


# legend entries, one per colour
names = {}
for prefix, colour in units.items():
    names.setdefault(colour, []).append(prefix)
entries = [(", ".join(prefixes), colour) for colour, prefixes in names.items()]
entries += [("other cells", other), ("SRAM macros", macro_colour), ("core outline", None)]

# wrap entries into rows below the title
places = []
line = 1
x = margin
for label, colour in entries:
    entry_width = swatch + advance + len(label) * advance
    if x > margin and x + entry_width > width - margin:
        line += 1
        x = margin
    places.append((x, line, label, colour))
    x += entry_width + 3 * advance

# legend strip under the layout
pixels += [[background for _ in range(width)] for _ in range((line + 1) * pitch + 2 * margin)]
write(margin, height + margin, "/".join(database_path.split("/")[-2:]))
for x, line, label, colour in places:
    top = height + margin + line * pitch
    if colour is None:
        paint(x, top, x + swatch - 1, top + swatch - 1, ink)
        paint(x + 2, top + 2, x + swatch - 3, top + swatch - 3, background)
    else:
        paint(x, top, x + swatch - 1, top + swatch - 1, colour)
    write(x + swatch + advance, top, label)

raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", width, len(pixels), 8, 2, 0, 0, 0)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
with open(picture_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        stream.write(struct.pack(">I", len(data)) + kind + data)
        stream.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

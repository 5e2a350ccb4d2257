import os
import re
import struct
import sys
import zlib

import odb

WIDTH = 1100
MARGIN = 20
BIN = 4
DOT = 2

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
CORE_LINE = (150, 150, 150)
MACRO_FILL = (226, 233, 246)
MACRO_LINE = (30, 50, 110)

# clocks and resets come before ring_ so that ring_clk and ring_rst_n join their own groups
GROUPS = [
    ("clk, ring_clk", re.compile(r"(ring_)?clk$"), (220, 20, 20)),
    ("rst_n, ring_rst_n", re.compile(r"(ring_)?rst_n$"), (140, 86, 75)),
    ("lk_req_*", re.compile(r"lk_req_"), (31, 119, 180)),
    ("lk_rsp_*", re.compile(r"lk_rsp_"), (255, 127, 14)),
    ("upd_*", re.compile(r"upd_"), (44, 160, 44)),
    ("ring_*", re.compile(r"ring_"), (148, 103, 189)),
    ("scan_*", re.compile(r"scan_"), (230, 80, 180)),
]
LEVEL = re.compile(r"(root|l1|l2|l3|leaf)_ram(?:_(\w+))?$")

# 5 x 8 glyphs, one byte a row from the top. Glyphs without a descender give only seven rows.
FONT = {
    " ": "00000000000000", "_": "0000000000001f", "*": "0004150e150400", ",": "00000000000c0408",
    ".": "00000000000c0c", "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e",
    "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c", "a": "00000e010f110f",
    "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e",
    "f": "0609081c080808", "g": "00000f11110f010e", "i": "04000c0404040e", "k": "10101214181412",
    "l": "08080808080806", "L": "1010101010101f", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e11111e1010", "q": "00000f11110f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "x": "0000110a040a11",
}


def fail(message):
    sys.exit(f"layout_picture: {message}")


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, color):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        if x1 <= x0:
            return
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + (x1 - x0) * 3] = bytes(color) * (x1 - x0)

    def box(self, x0, y0, x1, y1, color, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, color)
        self.fill(x0, y1 - thickness, x1, y1, color)
        self.fill(x0, y0, x0 + thickness, y1, color)
        self.fill(x1 - thickness, y0, x1, y1, color)

    # vertical text reads from the bottom up, starting at (x, y)
    def text(self, x, y, string, color, vertical=False):
        for index, char in enumerate(string):
            glyph = FONT[char].ljust(16, "0")
            for row in range(8):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        offset = (index * 6 + column) * DOT
                        if vertical:
                            px, py = x + row * DOT, y - offset - DOT
                        else:
                            px, py = x + offset, y + row * DOT
                        self.fill(px, py, px + DOT, py + DOT, color)
        return x + text_width(string)

    def save(self, path):
        rows = b"".join(b"\0" + self.pixels[y * self.width * 3:(y + 1) * self.width * 3] for y in range(self.height))

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        temporary = path + ".tmp"
        with open(temporary, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) +
                         chunk(b"IEND", b""))
        os.replace(temporary, path)


def text_width(string):
    return (len(string) * 6 - 1) * DOT


def group_of(name):
    for index, (_, pattern, _) in enumerate(GROUPS):
        if pattern.match(name):
            return index
    fail(f"pin {name} belongs to no pin group")


def label_of(name):
    for part in name.split("."):
        match = LEVEL.match(part)
        if match:
            level, index = match.groups()
            return " ".join(filter(None, ({"l1": "L1", "l2": "L2", "l3": "L3"}.get(level, level), index)))
    fail(f"macro {name} has no level in its name")


if len(sys.argv) != 3:
    fail("usage: layout_picture.py FINAL_ODB OUTPUT_PNG")
odb_path, png_path = sys.argv[1:]
if not os.path.isfile(odb_path):
    fail(f"missing database {odb_path}")
if not os.path.isdir(os.path.dirname(os.path.abspath(png_path))):
    fail(f"missing output directory for {png_path}")

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
if database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"{odb_path} holds no block")
block = database.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
if not macros:
    fail(f"{odb_path} holds no macros")
for inst in macros:
    if not inst.isPlaced():
        fail(f"macro {inst.getName()} is not placed")
if not pins:
    fail(f"{odb_path} holds no signal pins")

# die placement on the canvas
scale = (WIDTH - 2 * MARGIN) / die.dx()
die_height = round(die.dy() * scale)
top = MARGIN
legend_top = top + die_height + MARGIN + 10
canvas = Canvas(WIDTH, legend_top + 2 * (8 * DOT + 10) + 4)


def to_x(x):
    return MARGIN + round((x - die.xMin()) * scale)


def to_y(y):
    return top + die_height - round((y - die.yMin()) * scale)


# cell area per bin, physical-only cells left out so that empty rows stay white
bins = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    if not inst.isPlaced():
        fail(f"cell {inst.getName()} is not placed")
    bbox = inst.getBBox()
    x0, x1 = (bbox.xMin() - die.xMin()) * scale, (bbox.xMax() - die.xMin()) * scale
    y0, y1 = (bbox.yMin() - die.yMin()) * scale, (bbox.yMax() - die.yMin()) * scale
    for column in range(int(x0 // BIN), int(x1 // BIN) + 1):
        width = min(x1, (column + 1) * BIN) - max(x0, column * BIN)
        for row in range(int(y0 // BIN), int(y1 // BIN) + 1):
            height = min(y1, (row + 1) * BIN) - max(y0, row * BIN)
            if width > 0 and height > 0:
                bins[column, row] = bins.get((column, row), 0.0) + width * height
if not bins:
    fail(f"{odb_path} holds no placed standard cells")
for (column, row), area in bins.items():
    shade = 255 - round(200 * min(1.0, area / BIN ** 2))
    x = MARGIN + column * BIN
    y = top + die_height - (row + 1) * BIN
    canvas.fill(x, max(y, top), x + BIN, min(y + BIN, top + die_height), (shade, shade, shade))

# macros
for inst in macros:
    bbox = inst.getBBox()
    x0, y0, x1, y1 = to_x(bbox.xMin()), to_y(bbox.yMax()), to_x(bbox.xMax()), to_y(bbox.yMin())
    canvas.fill(x0, y0, x1, y1, MACRO_FILL)
    canvas.box(x0, y0, x1, y1, MACRO_LINE, 2)
    label = label_of(inst.getName())
    if text_width(label) <= x1 - x0 - 6:
        canvas.text((x0 + x1 - text_width(label)) // 2, (y0 + y1 - 8 * DOT) // 2, label, MACRO_LINE)
    else:
        canvas.text((x0 + x1 - 8 * DOT) // 2, (y0 + y1 + text_width(label)) // 2, label, MACRO_LINE, True)

# outlines
canvas.box(to_x(core.xMin()), to_y(core.yMax()), to_x(core.xMax()) + 1, to_y(core.yMin()) + 1, CORE_LINE)
canvas.box(to_x(die.xMin()), to_y(die.yMax()), to_x(die.xMax()) + 1, to_y(die.yMin()) + 1, BLACK)

# pins
# Clock and reset pins are drawn longer than the rest, because each is a single line beside a bus.
for bterm in pins:
    group = group_of(bterm.getName())
    color = GROUPS[group][2]
    length = 16 if group < 2 else 10
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            x0, x1 = to_x(shape.xMin()), max(to_x(shape.xMax()), to_x(shape.xMin()) + 1)
            y0, y1 = to_y(shape.yMax()), max(to_y(shape.yMin()), to_y(shape.yMax()) + 1)
            if shape.xMin() <= die.xMin():
                canvas.fill(x0 - length, y0, x1 + 2, y1, color)
            elif shape.xMax() >= die.xMax():
                canvas.fill(x0 - 2, y0, x1 + length, y1, color)
            elif shape.yMax() >= die.yMax():
                canvas.fill(x0, y0 - length, x1, y1 + 2, color)
            elif shape.yMin() <= die.yMin():
                canvas.fill(x0, y0 - 2, x1, y1 + length, color)
            else:
                fail(f"pin {bterm.getName()} is not on the die edge")

# legend
microns = block.getDbUnitsPerMicron()
swatch = 8 * DOT
x, y = MARGIN, legend_top
for name, _, color in GROUPS:
    canvas.fill(x, y, x + swatch, y + swatch, color)
    x = canvas.text(x + swatch + 6, y, name, BLACK) + 18
x, y = MARGIN, legend_top + swatch + 10
canvas.fill(x, y, x + 2 * swatch, y + swatch, MACRO_FILL)
canvas.box(x, y, x + 2 * swatch, y + swatch, MACRO_LINE, 2)
x = canvas.text(x + 2 * swatch + 6, y, "sram macro", BLACK) + 18
for step in range(4):
    shade = 255 - round(200 * (step + 1) / 4)
    canvas.fill(x + step * swatch // 2, y, x + (step + 1) * swatch // 2, y + swatch, (shade, shade, shade))
x = canvas.text(x + 2 * swatch + 6, y, f"cell area per {BIN / scale / microns:.1f} um bin", BLACK) + 18
canvas.box(x, y, x + 2 * swatch, y + swatch, CORE_LINE)
x = canvas.text(x + 2 * swatch + 6, y, "core", BLACK) + 18
canvas.box(x, y, x + 2 * swatch, y + swatch, BLACK)
canvas.text(x + 2 * swatch + 6, y, f"die {die.dx() / microns:.3f} x {die.dy() / microns:.3f} um", BLACK)

canvas.save(png_path)
print(f"layout_picture: {png_path}, {len(macros)} macros, {len(pins)} pins, {canvas.width} x {canvas.height}")

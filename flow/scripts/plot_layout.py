# Draws a placed or routed database as a PNG, cells coloured by the unit that
# owns them. openroad -python -exit flow/scripts/plot_layout.py -- DB PNG [PIXELS_PER_UM]
import struct
import sys
import zlib

import odb

args = sys.argv[sys.argv.index("--") + 1:]
db_path = args[0]
png_path = args[1]
scale = float(args[2]) if len(args) > 2 else 4.0

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

# UNIT COLOURS
palette = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40),
    (148, 103, 189), (140, 86, 75), (227, 119, 194), (188, 189, 34),
    (23, 190, 207), (100, 100, 220), (220, 180, 60), (60, 200, 140),
]
unit_colour = {}


def colour_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return (90, 90, 90)
    if master.getName().startswith("TAPCELL"):
        return (205, 235, 205)
    if master.getName().startswith(("FILLER", "DECAP")):
        return None
    name = inst.getName().replace("\\", "")
    unit = name.split(".")[0].split("/")[0] if ("." in name or "/" in name) else "glue"
    if not unit.startswith("u_"):
        return (175, 175, 175)
    if unit not in unit_colour:
        unit_colour[unit] = palette[len(unit_colour) % len(palette)]
    return unit_colour[unit]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) / dbu * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * scale))
    y0 = int((box.yMin() - die.yMin()) / dbu * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * scale))
    pixel = bytes(colour)
    for y in range(max(0, y0), min(height, y1)):
        row = (height - 1 - y) * width
        start = (row + max(0, x0)) * 3
        end = (row + min(width, x1)) * 3
        pixels[start:end] = pixel * ((end - start) // 3)


# CELLS, MACROS, PINS
for inst in block.getInsts():
    colour = colour_of(inst)
    if inst.isPlaced() and colour:
        fill(inst.getBBox(), colour)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, (0, 0, 0))

# PNG
raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
for unit, colour in sorted(unit_colour.items()):
    print("unit %-24s rgb%s" % (unit, colour))
print("wrote %s (%d x %d)" % (png_path, width, height))

import struct
import sys
import zlib

import odb

database_file, image_file = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1

# unit colours
colours = {
    "u_ingress": (230, 160, 40),
    "u_sampler": (200, 60, 60),
    "u_cache": (60, 150, 60),
    "u_scheduler": (60, 90, 200),
    "u_backing": (150, 80, 200),
    "u_packer": (40, 180, 180),
    "u_replay": (220, 100, 170),
    "u_config": (140, 140, 60),
}
background = (255, 255, 255)
other = (205, 205, 205)
macro_colour = (40, 40, 40)

pixels = [[background] * width for _ in range(height)]

def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / units * scale)
    x1 = int((box.xMax() - die.xMin()) / units * scale)
    y0 = int((box.yMin() - die.yMin()) / units * scale)
    y1 = int((box.yMax() - die.yMin()) / units * scale)
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, width)):
            row[x] = colour

# gates in grey, then registers by unit, then macros
# Synthesis keeps hierarchical names on registers only.
cells = [instance for instance in block.getInsts()
         if not instance.getMaster().isBlock() and instance.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")]
for instance in cells:
    if "/" not in instance.getName():
        paint(instance.getBBox(), other)
for instance in cells:
    unit = instance.getName().replace("\\", "").split("/")[0]
    if unit in colours:
        paint(instance.getBBox(), colours[unit])

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), macro_colour)

# png writer
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

with open(image_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))

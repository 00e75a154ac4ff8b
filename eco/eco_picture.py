"""Layout of the ECO database with the cells that the ECO changed marked.

openroad -python eco/eco_picture.py START.odb ECO.odb IMAGE.png [SCALE]

Cells in the ECO database that the start database lacks, or has with another
master or place, are drawn in red and ringed, so that single cells show at
the picture's scale. Where a start cell is gone, its place is ringed in blue.
"""
import struct
import sys
import zlib

import odb

start_file, eco_file, image_file = sys.argv[1:4]
scale = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def placed_cells(block):
    cells = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith("FILLER"):
            continue
        box = instance.getBBox()
        cells[instance.getName()] = (master.getName(), instance.getLocation(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                     master.isBlock())
    return cells


start = placed_cells(load(start_file))
block = load(eco_file)
eco = placed_cells(block)
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def to_pixel(x, y):
    return int((x - die.xMin()) / units * scale), height - 1 - int((y - die.yMin()) / units * scale)


def paint(box, colour):
    x0, y1 = to_pixel(box[0], box[1])
    x1, y0 = to_pixel(box[2], box[3])
    for y in range(max(y0, 0), min(y1 + 1, height)):
        for x in range(max(x0, 0), min(x1 + 1, width)):
            pixels[y][x] = colour


def ring(box, colour, radius=5):
    cx, cy = to_pixel((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    for step in range(-radius, radius + 1):
        for x, y in ((cx + step, cy - radius), (cx + step, cy + radius), (cx - radius, cy + step), (cx + radius, cy + step)):
            if 0 <= x < width and 0 <= y < height:
                pixels[y][x] = colour


changed = [cell for name, cell in eco.items() if name not in start or start[name][:2] != cell[:2]]
gone = [cell for name, cell in start.items() if name not in eco]
for master, location, box, is_block in eco.values():
    paint(box, (40, 40, 40) if is_block else (200, 200, 200))
for master, location, box, is_block in gone:
    ring(box, (40, 80, 230))
for master, location, box, is_block in changed:
    paint(box, (230, 30, 30))
    ring(box, (230, 30, 30))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(image_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"eco picture: {len(changed)} cells added, resized or moved, {len(gone)} removed; {image_file}")

import os
import struct
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LAYOUT_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()
width = 1300
scale = width / die.dx()
height = int(die.dy() * scale) + 1

white = (255, 255, 255)
colours = {
    "macro": (80, 80, 80),
    "tap": (200, 200, 200),
    "flop": (40, 90, 170),
    "clock": (200, 40, 40),
    "cell": (150, 185, 225),
    "pin": (230, 130, 0),
}
pixels = [bytearray(white * width) for _ in range(height)]


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[y]
        for x in range(max(x0, 0), min(x1, width)):
            row[3 * x:3 * x + 3] = bytes(colour)


# cells by kind, macros over them, pins last
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        continue
    if master.getType() == "CORE_WELLTAP":
        kind = "tap"
    elif name.startswith(("SDFH", "DFF", "DLL")):
        kind = "flop"
    elif name.startswith("ICG"):
        kind = "clock"
    else:
        kind = "cell"
    paint(inst.getBBox(), colours[kind])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), colours["macro"])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            paint(box, colours["pin"])

# plain PNG: a filter byte ahead of each row
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(os.environ["LAYOUT_PNG"], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))

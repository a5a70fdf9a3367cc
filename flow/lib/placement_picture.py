# -----------------------------------------------------------------------------
# placement_picture.py : PNG placement map of a database
# -----------------------------------------------------------------------------
# openroad -python -exit flow/lib/placement_picture.py DATABASE PICTURE [WIDTH]
import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

# Colours by kind of cell
colours = {
    "background": (245, 245, 245),
    "logic":      (150, 150, 150),
    "macro":      (70, 100, 190),
    "round":      (215, 40, 40),
    "gate":       (30, 150, 60),
    "buffer":     (230, 160, 20),
    "pin":        (0, 0, 0),
}
image = np.zeros((height, width, 3), dtype=np.uint8)
image[:, :] = colours["background"]


def paint(box, colour, grow=0):
    x0 = max(int((box.xMin() - die.xMin()) * scale) - grow, 0)
    x1 = min(int((box.xMax() - die.xMin()) * scale) + 1 + grow, width)
    y0 = max(int((box.yMin() - die.yMin()) * scale) - grow, 0)
    y1 = min(int((box.yMax() - die.yMin()) * scale) + 1 + grow, height)
    image[height - y1:height - y0, x0:x1] = colour


counts = {}
for instance in block.getInsts():
    master = instance.getMaster()
    name = instance.getName()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or "TAPCELL" in master.getName():
        continue
    if master.isBlock():
        kind = "macro"
    elif "u_round" in name:
        kind = "round"
    elif master.getName().startswith("ICG"):
        kind = "gate"
    elif name.startswith(("input", "output")):
        kind = "buffer"
    else:
        kind = "logic"
    counts[kind] = counts.get(kind, 0) + 1
    if kind == "macro":
        paint(instance.getBBox(), (0, 0, 0), grow=1)
    paint(instance.getBBox(), colours[kind])

for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            paint(box, colours["pin"], grow=1)

# Die outline
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))

print(f"{picture}: {width} x {height} px, " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

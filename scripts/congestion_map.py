import os
import re
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# INPUTS
# INPUT is a stage database, REPORT the global router's congestion report and OUTPUT the PNG. Each
# overflowing routing cell is drawn over the macro outlines, from yellow (overflow 1) to red (6 or more).
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
um_per_pixel = 2.0
width = int(die.xMax() / units / um_per_pixel) + 1
height = int(die.yMax() / units / um_per_pixel) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def draw(x0, y0, x1, y1, color, outline=False):
    left, right = int(x0 / um_per_pixel), min(width - 1, int(x1 / um_per_pixel))
    bottom, top = int(y0 / um_per_pixel), min(height - 1, int(y1 / um_per_pixel))
    for y in range(max(0, bottom), top + 1):
        for x in range(max(0, left), right + 1):
            if not outline or x in (left, right) or y in (bottom, top):
                pixels[height - 1 - y][x] = color


macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
for box in macros:
    draw(box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units, (215, 215, 225))

# OVERFLOW
pattern = re.compile(r"violation type: \w+ congestion\n\tsrcs: [^\n]*\n\tcomment: capacity:\d+ usage:\d+ "
                     r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
overflow = {}
for found in pattern.finditer(open(os.environ["REPORT"]).read()):
    cell = tuple(float(value) for value in found.groups()[1:])
    overflow[cell] = overflow.get(cell, 0) + int(found.group(1))
if not overflow:
    sys.exit(f"congestion_map: no overflow markers in {os.environ['REPORT']}")
for cell, value in overflow.items():
    level = min(1.0, value / 6)
    draw(*cell, (255, int(210 * (1 - level)), 0))
for box in macros:
    draw(box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units, (40, 40, 40), True)
draw(0, 0, die.xMax() / units, die.yMax() / units, (40, 40, 40), True)


# PNG
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(os.environ["OUTPUT"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"congestion_map: {len(overflow)} routing cells with overflow, {sum(overflow.values())} in all")

#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of a global-route congestion report
# ============================================================================
"""usage: congestion_map.py REPORT PICTURE DIE_WIDTH DIE_HEIGHT [x0,y0,x1,y1 ...]

One dot for each overfull global-route cell of REPORT (the congestion
report file of global_route), red where its overflow is 8 or more, and the
outline of each listed partition box in um."""
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 2

report, picture = sys.argv[1], sys.argv[2]
die_width, die_height = float(sys.argv[3]), float(sys.argv[4])
outlines = [tuple(map(float, box.split(","))) for box in sys.argv[5:]]
width, height = int(die_width * SCALE), int(die_height * SCALE)

# Overflow per cell
overflow = np.zeros((height, width))
text = open(report).read()
pattern = r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
for amount, x0, y0, x1, y1 in re.findall(pattern, text):
    x = int((float(x0) + float(x1)) / 2 * SCALE)
    y = height - int((float(y0) + float(y1)) / 2 * SCALE)
    overflow[max(0, y - 1):y + 2, max(0, x - 1):x + 2] += int(amount)

# Colours
image = np.zeros((height, width, 3), dtype=np.uint8)
image[:] = (20, 20, 30)
level = np.clip(overflow / 8.0, 0, 1)
marked = overflow > 0
image[marked, 0] = (80 + 175 * level[marked]).astype(np.uint8)
image[marked, 1] = (200 * (1 - level[marked])).astype(np.uint8)
image[marked, 2] = 40
for x0, y0, x1, y1 in outlines:
    left, right = int(x0 * SCALE), int(x1 * SCALE) - 1
    top, bottom = height - int(y1 * SCALE), height - int(y0 * SCALE) - 1
    image[top:bottom + 1, [left, right]] = (230, 230, 230)
    image[[top, bottom], left:right + 1] = (230, 230, 230)

# PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
print(f"{picture}: {int(marked.sum() / 9)} cells over capacity, at most {overflow.max():.0f}")

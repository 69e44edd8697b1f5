import csv
import struct
import sys
import zlib

import numpy

# UNIT COLOURS
colours = {
    "u_client_rx": (230, 159, 0),
    "u_transcoder": (240, 228, 66),
    "u_gmp_buffer": (86, 180, 233),
    "u_gmp_mapper": (0, 114, 178),
    "u_frame_builder": (0, 158, 115),
    "u_interleaver": (213, 94, 0),
    "u_lane_tx": (204, 121, 167),
    "u_ring_node": (120, 120, 120),
    "u_mbist": (170, 120, 60),
}
other = (60, 60, 60)
macro = (190, 190, 190)

source, target = sys.argv[1], sys.argv[2]
width = 900

with open(source) as handle:
    rows = list(csv.reader(handle))

die = [int(value) for value in rows[0][2:]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# Macros first, so that cells over their halos stay visible.
for name, kind, *box in sorted(rows[1:], key=lambda row: row[1] != "BLOCK"):
    x0, y0, x1, y1 = (int(value) for value in box)
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = height - int((y1 - die[1]) * scale)
    bottom = max(top + 1, height - int((y0 - die[1]) * scale))
    if kind == "BLOCK":
        colour = macro
    else:
        colour = colours.get(name.split("/")[0], other)
    image[max(top, 0):bottom, max(left, 0):right] = colour

# PNG
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

import csv
import struct
import sys
import zlib

# usage: python3 flow/heatmap.py CSV PNG, with the CSV from gui::dump_heatmap
source, target = sys.argv[1], sys.argv[2]

tiles = []
with open(source) as handle:
    for row in csv.DictReader(handle):
        tiles.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
step = min(tile[2] - tile[0] for tile in tiles)
width = round(max(tile[2] for tile in tiles) / step)
height = round(max(tile[3] for tile in tiles) / step)

# white below 50% of capacity, then yellow to red at 100%, and black for overflow
def colour(value):
    if value > 100:
        return (0, 0, 0)
    if value < 50:
        return (255, 255, 255)
    share = (value - 50) / 50
    return (255, round(255 * (1 - share)), 0)

pixels = [[(255, 255, 255)] * width for _ in range(height)]
for x0, y0, x1, y1, value in tiles:
    for row in range(round(y0 / step), round(y1 / step)):
        for column in range(round(x0 / step), round(x1 / step)):
            pixels[height - 1 - row][column] = colour(value)

scale = 3
raw = b"".join(b"\x00" + bytes(channel for pixel in line for pixel_copy in [pixel] * scale for channel in pixel_copy)
               for line in pixels for _ in range(scale))

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

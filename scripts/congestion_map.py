# usage: python3 scripts/congestion_map.py ROUTE_GUIDE OUT_PNG
# Demand of the vertical routing layers (Metal2 and Metal4) per global-routing cell, from the router's guides,
# over their raw track count, as a picture: white unused, yellow half full, red full or over.
import struct
import sys
import zlib

VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}
SCALE = 3

guide_path, png_path = sys.argv[1], sys.argv[2]
cells = {}
cell_size = None
with open(guide_path) as guide:
    net_cells = set()
    for line in guide:
        words = line.split()
        if words == [")"]:
            for key in net_cells:
                cells[key] = cells.get(key, 0) + 1
            net_cells = set()
        elif len(words) == 5 and words[4] in VERTICAL:
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            if cell_size is None:
                cell_size = min(x2 - x1, y2 - y1)
            for x in range(x1, x2, cell_size):
                for y in range(y1, y2, cell_size):
                    net_cells.add((x // cell_size, y // cell_size, words[4]))
if not cells:
    sys.exit("congestion_map: no Metal2 or Metal4 guides read")

tracks = sum(cell_size / 1000 / pitch for pitch in VERTICAL.values())
width = max(key[0] for key in cells) + 1
height = max(key[1] for key in cells) + 1
usage = [[0.0] * width for _ in range(height)]
for (x, y, layer), count in cells.items():
    usage[y][x] += count / tracks

def colour(value):
    value = min(value, 1.0)
    if value < 0.5:
        level = int(255 * (1 - value * 2))
        return (255, 255, level)
    return (255, int(255 * (2 - value * 2)), 0)

rows = []
for y in reversed(range(height)):
    row = bytearray()
    for x in range(width):
        row += bytes(colour(usage[y][x])) * SCALE
    rows += [b"\x00" + bytes(row)] * SCALE

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))

full = sum(1 for row in usage for value in row if value >= 1.0)
print(f"congestion_map: {width} x {height} cells of {cell_size / 1000:g} um, {full} at or over the vertical tracks, "
      f"highest {max(max(row) for row in usage):.2f}")

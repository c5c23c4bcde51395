import re
import struct
import sys
import zlib

def_file, image_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]
width = 420

# CELL SIZES
sizes = {}
blocks = set()
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"] and name:
            blocks.add(name)

# DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text)
blockages = re.findall(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)

# RASTER
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(x0, y0, x1, y1, color):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
    bottom = max(0, int((y0 - die[1]) * scale))
    top = min(height, max(bottom + 1, int((y1 - die[1]) * scale)))
    for row in range(height - top, height - bottom):
        pixels[row][3 * left:3 * right] = bytes(color) * (right - left)


# L2 BUS COLUMNS
# The bus runs straight down each column of engines between its pins on the
# north and south edges; the band spans the x range of those pins.
pins = re.findall(r"- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text)
bus_x = {}
for name, x, y in pins:
    match = re.match(r"(l2[a-z]?)_(?:in|out)_", name)
    if match:
        bus_x.setdefault(match.group(1), []).append(float(x) / units)
for group in bus_x.values():
    fill(min(group), die[1], max(group) + 0.1, die[3], (200, 220, 245))

for box in blockages:
    x0, y0, x1, y1 = (float(value) / units for value in box)
    fill(x0, y0, x1, y1, (250, 220, 170))
for instance, master, x, y, orientation in components:
    if master not in sizes or master.startswith(("FILLER", "DECAP")):
        continue
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x0, y0 = float(x) / units, float(y) / units
    if master in blocks:
        color = (60, 90, 170)
    elif master.startswith(("DFF", "SDF")):
        color = (200, 60, 60)
    elif master.startswith("TAPCELL"):
        color = (120, 120, 120)
    else:
        color = (90, 170, 90)
    fill(x0, y0, x0 + cell_width, y0 + cell_height, color)
for instance, master, x, y, orientation in components:
    if master in blocks:
        # Pin edge of each macro, on its west side unmirrored.
        cell_width, cell_height = sizes[master]
        x0, y0 = float(x) / units, float(y) / units
        pin_x = x0 + cell_width - 0.6 if orientation in ("FN", "S") else x0
        fill(pin_x, y0, pin_x + 0.6, y0 + cell_height, (250, 200, 40))

# PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"{image_file}: {width} x {height} pixels, {len(components)} components")

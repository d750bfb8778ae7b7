import os
import re
import struct
import sys
import zlib

# cell sizes from the kit's LEFs
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + name + ".lef" for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")]
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# placed components and fences of the DEF
units = 1000.0
die = None
cells = []
regions = []
section = None
text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
die = corners
block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block):
    master = match.group(2)
    if master not in sizes:
        sys.exit("no LEF size for %s" % master)
    width, height = sizes[master]
    if match.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    cells.append((master, x, y, width, height))
if "\nREGIONS" in text:
    block = text[text.index("\nREGIONS"):text.index("END REGIONS")]
    for match in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        regions.append([int(v) / units for v in match.groups()])

image_width = int(os.environ.get("IMAGE_WIDTH", "800"))
scale = image_width / (die[2] - die[0])
image_height = int((die[3] - die[1]) * scale) + 1
cover = [[0.0] * image_width for _ in range(image_height)]
macros = []
for master, x, y, width, height in cells:
    if master.startswith("fake"):
        macros.append((x, y, x + width, y + height))
        continue
    # fill, taps and decaps would cover every gap between the logic cells
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    x0, x1 = (x - die[0]) * scale, (x + width - die[0]) * scale
    row = int((die[3] - y - height / 2) * scale)
    if not 0 <= row < image_height:
        continue
    for column in range(int(x0), min(int(x1) + 1, image_width)):
        overlap = min(x1, column + 1) - max(x0, column)
        if overlap > 0:
            cover[row][column] += overlap * height * scale

# cell density in gray, macros in blue, fences as yellow outlines
pixels = [[(int(255 * min(1.0, value)),) * 3 for value in row] for row in cover]

def box(left, bottom, right, top, fill, edge):
    xa, xb = int((left - die[0]) * scale), min(int((right - die[0]) * scale), image_width - 1)
    ya, yb = int((die[3] - top) * scale), min(int((die[3] - bottom) * scale), image_height - 1)
    for y in range(max(ya, 0), yb + 1):
        for x in range(max(xa, 0), xb + 1):
            if y in (ya, yb) or x in (xa, xb):
                pixels[y][x] = edge
            elif fill:
                pixels[y][x] = fill

for left, bottom, right, top in macros:
    box(left, bottom, right, top, (40, 70, 150), (150, 190, 255))
for left, bottom, right, top in regions:
    box(left, bottom, right, top, None, (230, 200, 60))
box(die[0], die[1], die[2], die[3], None, (255, 255, 255))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image_height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print("%d cells, %d macros, %d fence boxes drawn into %s" % (len(cells), len(macros), len(regions), sys.argv[2]))

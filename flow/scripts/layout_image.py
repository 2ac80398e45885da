# =====================================================================
# layout_image.py
# Small PNG of a placed or routed DEF
# =====================================================================

# Run as: klayout -zz -r flow/scripts/layout_image.py -rd layout=X.def
#   -rd lefs="a.lef b.lef" -rd out=X.png [-rd height=900]
# Standard cells are shaded by how much of each pixel they cover, macros
# are filled, and the supply straps above M4 are drawn over them.

import re
import struct
import zlib

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

source = pya.Layout()
source.read(layout, options)

# Master sizes from the LEFs, since the reader keeps the masters empty
sizes = {}
for name in lefs.split():
    text = open(name).read()
    for macro, size_x, size_y in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[macro] = pya.DBox(0, 0, float(size_x), float(size_y))
top = source.top_cell()
die = top.dbbox_per_layer(source.find_layer(pya.LayerInfo(0, 0)))

# Picture size
tall = int(globals().get("height", "900"))
wide = max(60, int(tall * die.width() / die.height()))
if wide > 900:
    tall, wide = int(tall * 900 / wide), 900
scale = wide / die.width()

cover = [[0.0] * wide for _ in range(tall)]
colour = [[None] * wide for _ in range(tall)]


def pixels(box):
    left = max(0, int((box.left - die.left) * scale))
    right = min(wide - 1, int((box.right - die.left) * scale))
    low = max(0, int((box.bottom - die.bottom) * scale))
    high = min(tall - 1, int((box.top - die.bottom) * scale))
    return left, right, low, high


# Cells and macros
macro_colours = {"fakeram": (214, 122, 40), "wdb_subchannel": (200, 200, 210)}
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    box = sizes[name].transformed(inst.dcplx_trans)
    found = next((rgb for key, rgb in macro_colours.items() if name.startswith(key)), None)
    left, right, low, high = pixels(box)
    if found:
        for y in range(low, high + 1):
            for x in range(left, right + 1):
                colour[y][x] = found
        continue
    share = box.area() * scale * scale / ((right - left + 1) * (high - low + 1))
    for y in range(low, high + 1):
        for x in range(left, right + 1):
            cover[y][x] += share

# Supply straps
strap_colours = {"M5": (150, 110, 40), "M6": (40, 140, 70), "M7": (150, 50, 120)}
for index in source.layer_indexes():
    info = source.get_info(index)
    rgb = strap_colours.get(info.name)
    if not rgb:
        continue
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_path() or shape.is_polygon():
            left, right, low, high = pixels(shape.dbbox())
            for y in range(low, high + 1):
                for x in range(left, right + 1):
                    colour[y][x] = rgb

# Outline
for x in range(wide):
    colour[0][x] = colour[tall - 1][x] = (0, 0, 0)
for y in range(tall):
    colour[y][0] = colour[y][wide - 1] = (0, 0, 0)

rows = []
for y in reversed(range(tall)):
    line = bytearray([0])
    for x in range(wide):
        if colour[y][x]:
            line += bytes(colour[y][x])
        else:
            density = min(1.0, cover[y][x])
            shade = int(255 - 200 * density)
            line += bytes((shade, shade, 255 if density else 255))
    rows.append(bytes(line))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", wide, tall, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    handle.write(chunk(b"IEND", b""))

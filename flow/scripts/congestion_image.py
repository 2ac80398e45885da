#!/usr/bin/env python3
# =====================================================================
# congestion_image.py
# PNG of global routing congestion over the macros
# =====================================================================

# Run as: congestion_image.py MAP LAYOUT.def OUT.png LEF...
# MAP is OpenROAD's Routing heatmap (.csv: x0,y0,x1,y1,value in percent
# of capacity), drawn grey up to 100% and from yellow just above it to
# dark red at 150%. Over the macros and the notch the map reads near
# 100% even where few wires cross, so only the colours mark overflow.
# MAP may instead be global_route's congestion report (.rpt), whose
# overflow is summed in 5 um squares and drawn from yellow (1) to dark
# red (50 and more); that report lists only its first 20,000 regions.
# Partitions and SRAMs are drawn as outlines.

import csv
import re
import struct
import sys
import zlib

heatmap, layout, out, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

# Macro sizes
sizes = {}
for name in lefs:
    text = open(name).read()
    for macro, size_x, size_y in re.findall(
            r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        if not macro.endswith("ASAP7_75t_L") and not macro.endswith("ASAP7_75t_R"):
            sizes[macro] = (float(size_x), float(size_y))

# Die and macros from the DEF
text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(
    r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for master, x, y, orient in re.findall(
        r"^\s*- \S+ (\S+)[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))

# Picture size
wide = 900
scale = wide / (die[2] - die[0])
tall = int((die[3] - die[1]) * scale)
colour = [[(255, 255, 255)] * wide for _ in range(tall)]


def pixels(x0, y0, x1, y1):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(wide - 1, int((x1 - die[0]) * scale))
    low = max(0, int((y0 - die[1]) * scale))
    high = min(tall - 1, int((y1 - die[1]) * scale))
    return left, right, low, high


def heat(value):
    if value <= 100:
        shade = int(250 - 60 * value / 100)
        return (shade, shade, shade)
    share = min(1.0, (value - 100) / 50)
    return (int(255 - 135 * share), int(220 * (1 - share)), 0)


def overflow_heat(value):
    share = min(1.0, (value - 1) / 49)
    return (int(255 - 135 * share), int(220 * (1 - share)), 0)


if heatmap.endswith(".rpt"):
    square = 5.0
    overflow = {}
    report = open(heatmap).read()
    for count, x0, y0 in re.findall(
            r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)", report):
        key = (int(float(x0) // square), int(float(y0) // square))
        overflow[key] = overflow.get(key, 0) + int(count)
    for (column, line), value in overflow.items():
        left, right, low, high = pixels(column * square, line * square,
                                        (column + 1) * square, (line + 1) * square)
        for y in range(low, high + 1):
            for x in range(left, right + 1):
                colour[y][x] = overflow_heat(value)
else:
    with open(heatmap) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
            left, right, low, high = pixels(x0, y0, x1, y1)
            for y in range(low, high + 1):
                for x in range(left, right + 1):
                    colour[y][x] = heat(value)

# Macro outlines
for x, y, width, height in macros:
    left, right, low, high = pixels(x, y, x + width, y + height)
    for column in range(left, right + 1):
        colour[low][column] = colour[high][column] = (40, 60, 200)
    for line in range(low, high + 1):
        colour[line][left] = colour[line][right] = (40, 60, 200)

# Die outline
for x in range(wide):
    colour[0][x] = colour[tall - 1][x] = (0, 0, 0)
for y in range(tall):
    colour[y][0] = colour[y][wide - 1] = (0, 0, 0)

rows = [b"\x00" + b"".join(bytes(pixel) for pixel in colour[y]) for y in reversed(range(tall))]


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", wide, tall, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    handle.write(chunk(b"IEND", b""))

#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Picture and table of global route overflow
# ============================================================================
"""Draw the overflow that a global route leaves, from the router's
congestion report, over the macros of the placed DEF, and print it by
region of the top: the partitions, the band above them, the SRAM level and
the north margin, across the ends, the banks and the gaps between them.

usage: congestion_map.py REPORT DEF PNG [SCALE]
"""

import collections
import re
import struct
import sys
import zlib


def read_report(path):
    """Overflowing gcell edges: (direction, x0, y0, x1, y1, overflow)."""
    edges = []
    direction = None
    overflow = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                direction = "H" if "Horizontal" in line else "V"
            elif "comment:" in line:
                match = re.search(r"capacity:(\d+) usage:(\d+)", line)
                overflow = int(match.group(2)) - int(match.group(1))
            elif "bbox" in line:
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line.split("=")[1])]
                edges.append((direction, *numbers[:4], overflow))
    return edges


def read_def(path):
    """Die size and the boxes of the macros (SRAMs and partitions), in um."""
    units = 1000.0
    die = (0.0, 0.0)
    macros = []
    sizes = {"fakeram_256x64": (16.72, 42.0)}
    with open(path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if match:
        die = (int(match.group(3)) / units, int(match.group(4)) / units)
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fakeram_256x64|bdc_channel) .*?\( (\d+) (\d+) \) (\w+)", text):
        macros.append((name, master, int(x) / units, int(y) / units))
    return die, macros, sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                    for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    report, def_path, png = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 3.0
    edges = read_report(report)
    (die_x, die_y), macros, sizes = read_def(def_path)
    partition_top = max((y for _, master, _, y in macros if master == "bdc_channel"), default=0.0)
    partition_height = 0.0
    srams = [(x, y) for _, master, x, y in macros if master == "fakeram_256x64"]
    partitions = sorted(x for _, master, x, _ in macros if master == "bdc_channel")

    # Picture: red for horizontal, blue for vertical overflow, white where
    # none; macros outlined in black.
    width = int(die_x * scale) + 1
    height = int(die_y * scale) + 1
    heat = {"H": [0.0] * (width * height), "V": [0.0] * (width * height)}
    for direction, x0, y0, x1, y1, overflow in edges:
        for px in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
            for py in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
                index = (height - 1 - py) * width + px
                heat[direction][index] = max(heat[direction][index], overflow)
    worst = max([1.0] + [edge[5] for edge in edges])
    pixels = bytearray([255] * (width * height * 3))
    for index in range(width * height):
        red = heat["H"][index] / worst
        blue = heat["V"][index] / worst
        if red or blue:
            pixels[3 * index] = int(255 * (1 - 0.8 * blue))
            pixels[3 * index + 1] = int(255 * (1 - 0.8 * max(red, blue)))
            pixels[3 * index + 2] = int(255 * (1 - 0.8 * red))

    def outline(x0, y0, x1, y1):
        for px in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            for py in (int(y0 * scale), int(y1 * scale)):
                if 0 <= py < height:
                    index = (height - 1 - py) * width + px
                    pixels[3 * index:3 * index + 3] = b"\x00\x00\x00"
        for py in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            for px in (int(x0 * scale), int(x1 * scale)):
                if 0 <= px < width:
                    index = (height - 1 - py) * width + px
                    pixels[3 * index:3 * index + 3] = b"\x00\x00\x00"

    sram_w, sram_h = sizes["fakeram_256x64"]
    for x, y in srams:
        outline(x, y, x + sram_w, y + sram_h)
    partition_bottom = min((y for _, master, _, y in macros if master == "bdc_channel"), default=0.0)
    if partitions:
        partition_height = 101.52
        partition_top = partition_bottom + partition_height
        for x in partitions:
            outline(x, partition_bottom, x + 101.628, partition_top)
    outline(0, 0, die_x - 1.0 / scale, die_y - 1.0 / scale)
    write_png(png, width, height, pixels)

    # Table: overflow by band of height and by span of the strip.
    sram_bottom = min((y for _, y in srams), default=die_y)
    sram_top = max((y + sram_h for _, y in srams), default=die_y)
    bands = [("partitions", 0.0, partition_top), ("band", partition_top, sram_bottom),
             ("SRAM level", sram_bottom, sram_top), ("north margin", sram_top, die_y)]
    bank_spans = []
    for x, _ in sorted(srams):
        if bank_spans and x - bank_spans[-1][1] < 12.0:
            bank_spans[-1][1] = x + sram_w
        else:
            bank_spans.append([x, x + sram_w])
    spans = []
    left = 0.0
    for number, (x0, x1) in enumerate(bank_spans):
        spans.append(("between banks" if spans else "west end", left, x0))
        spans.append((f"bank {number}", x0, x1))
        left = x1
    spans.append(("east end", left, die_x))
    table = collections.defaultdict(lambda: [0, 0])
    for direction, x0, y0, x1, y1, overflow in edges:
        xc = (x0 + x1) / 2
        yc = (y0 + y1) / 2
        band = next(name for name, low, high in bands if yc < high or name == "north margin")
        span = next(name for name, low, high in spans if xc < high or name == "east end")
        table[(band, span)][0 if direction == "H" else 1] += overflow
    print(f"{'region':32s} {'horizontal':>11s} {'vertical':>9s}")
    for band, _, _ in bands:
        for span, x0, x1 in spans:
            h, v = table.get((band, span), (0, 0))
            if h or v:
                print(f"{band + ', ' + span + f' ({x0:.0f}-{x1:.0f})':32s} {h:11d} {v:9d}")
    print(f"{len(edges)} edges listed, worst overflow {worst:.0f} tracks; picture {png}")


if __name__ == "__main__":
    main()

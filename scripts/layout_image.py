#!/usr/bin/env python3
"""Tomura-QM layout picture"""
import glob
import os
import re
import struct
import sys
import zlib

import numpy

SCALE = 4
BACKGROUND = (255, 255, 255)
CORE = (236, 240, 246)
MACRO = (70, 90, 120)
MACRO_EDGE = (20, 30, 45)
PIN_SIDE = (200, 40, 40)
SOUTH_PIN = (230, 120, 0)


def lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, image_path = sys.argv[1], sys.argv[2]
    sizes = lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    print(f"layout_image: die {die[2]:.1f} x {die[3]:.1f} um")

    # Count logic cell area in each pixel, and collect the memories
    density = numpy.zeros((height, width))
    macros = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if not match:
            continue
        master = match.group(2)
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if match.group(5) in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("fake"):
            macros.append((x, y, cell_width, cell_height))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            density[min(int(y * SCALE), height - 1), min(int(x * SCALE), width - 1)] += cell_width * cell_height

    # Shade the cell area by its local density
    kernel = 3
    padded = numpy.pad(density, kernel)
    smooth = sum(numpy.roll(numpy.roll(padded, dx, 1), dy, 0)
                 for dx in range(-kernel, kernel + 1) for dy in range(-kernel, kernel + 1))
    smooth = smooth[kernel:-kernel, kernel:-kernel] / ((2 * kernel + 1) / SCALE) ** 2
    level = numpy.clip(smooth / 0.9, 0.0, 1.0)[..., None]
    pixels = (numpy.array(CORE) * (1 - level) + numpy.array((60, 140, 90)) * level).astype(numpy.uint8)

    # Draw the memories
    for x, y, cell_width, cell_height in macros:
        x0, y0 = int(x * SCALE), int(y * SCALE)
        x1, y1 = int((x + cell_width) * SCALE), int((y + cell_height) * SCALE)
        pixels[y0:y1, x0:x1] = MACRO
        pixels[y0:y1, [x0, x1 - 1]] = MACRO_EDGE
        pixels[[y0, y1 - 1], x0:x1] = MACRO_EDGE
    print(f"layout_image: {len(macros)} memories")

    # Mark the ports, wide interfaces on the south edge in orange
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry, re.S)
        if not match or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        x = min(int(float(match.group(2)) / units * SCALE), width - 1)
        y = min(int(float(match.group(3)) / units * SCALE), height - 1)
        color = SOUTH_PIN if y < 2 * SCALE else PIN_SIDE
        pixels[max(y - 3, 0):y + 4, max(x - 1, 0):x + 1] = color

    write_png(image_path, pixels[::-1].copy())
    print(f"layout_image: wrote {image_path} ({width} x {height})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : placed cells of the ECO bank, changed cells marked
# ============================================================================
"""Draws every placed instance of a DEF as a filled box: macros dark grey,
cells light grey, the ECO's new cells red and its upsized registers blue."""

import argparse
import re
import struct
import sys
import zlib

MACRO = (90, 90, 90)
CELL = (200, 200, 200)
ADDED = (220, 30, 30)
RESIZED = (30, 80, 220)
BACKGROUND = (255, 255, 255)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for text in lef:
                words = text.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_instances(path):
    units = None
    die = None
    instances = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for text in def_file:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                die = (numbers[2], numbers[3])
            else:
                match = pattern.match(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    instances.append((name.replace("\\", ""), master, float(x), float(y), orient))
    if units is None or die is None:
        sys.exit(f"eco_picture: no units or die area in {path}")
    return units, die, instances


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="the ECO's cell report")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, instances = def_instances(args.def_file)
    added, resized = set(), set()
    with open(args.cells) as report:
        for text in report:
            words = text.split()
            if not words:
                continue
            if words[0] == "resized":
                resized.add(words[1].replace("\\", ""))
            elif words[0] != "removed":
                added.add(words[0])

    width = int(die[0] / units * args.scale) + 1
    height = int(die[1] / units * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    drawn = {"macro": 0, "added": 0, "resized": 0}
    for layer in ("macro", "cell", "marked"):
        for name, master, x, y, orient in instances:
            if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            is_macro = h > 1.0
            colour = ADDED if name in added else RESIZED if name in resized else MACRO if is_macro else CELL
            kind = "macro" if is_macro else "marked" if colour in (ADDED, RESIZED) else "cell"
            if kind != layer:
                continue
            x0, y0 = x / units * args.scale, y / units * args.scale
            fill(x0, y0, x0 + w * args.scale - 1, y0 + h * args.scale - 1, colour)
            if colour == ADDED:
                drawn["added"] += 1
            elif colour == RESIZED:
                drawn["resized"] += 1
            elif is_macro:
                drawn["macro"] += 1

    if drawn["added"] != len(added) or drawn["resized"] != len(resized):
        sys.exit(f"eco_picture: drew {drawn['added']} of {len(added)} new cells and "
                 f"{drawn['resized']} of {len(resized)} upsized registers")
    write_png(args.out, width, height, pixels)
    print(f"eco_picture: {drawn['added']} new cells, {drawn['resized']} upsized registers, "
          f"{drawn['macro']} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()

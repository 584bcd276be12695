#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : placed cells of an ECO layout, spare cells marked
# ============================================================================
"""Draws every placed instance of a DEF as a filled box: macros dark grey,
cells light grey, the spares that the ECO used red inside a red frame, the
cells that it added green inside a green frame and, when asked, the unused
spares blue inside a smaller blue frame."""

import argparse
import re
import struct
import sys
import zlib

MACRO = (90, 90, 90)
CELL = (200, 200, 200)
USED = (220, 30, 30)
UNUSED = (30, 80, 220)
ADDED = (20, 160, 40)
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
    parser.add_argument("--spares", required=True, help="the ECO's list of used spares")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--cells", help="the ECO's list of added cells")
    parser.add_argument("--unused", action="store_true", help="mark the unused spares too")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--frame", type=float, default=3.0, help="half width of a used spare's frame, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, instances = def_instances(args.def_file)
    used = set()
    with open(args.spares) as report:
        for text in report:
            words = text.split()
            if words and not words[0].startswith("#"):
                used.add(words[0])
    added = set()
    if args.cells:
        with open(args.cells) as report:
            for text in report:
                words = text.split()
                if words and not words[0].startswith("#"):
                    added.add(words[0])
        if not added:
            sys.exit(f"eco_picture: {args.cells} lists no cell")
    if not used and not added:
        sys.exit(f"eco_picture: {args.spares} lists no spare")

    width = int(die[0] / units * args.scale) + 1
    height = int(die[1] / units * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    def frame(x0, y0, x1, y1, colour):
        line = max(1.0, args.scale / 4)
        fill(x0, y0, x1, y0 + line, colour)
        fill(x0, y1 - line, x1, y1, colour)
        fill(x0, y0, x0 + line, y1, colour)
        fill(x1 - line, y0, x1, y1, colour)

    def kind_of(name, is_macro):
        if name in used:
            return "used"
        if name in added:
            return "added"
        if args.unused and name.startswith(args.prefix):
            return "unused"
        return "macro" if is_macro else "cell"

    drawn = {"macro": 0, "cell": 0, "unused": 0, "used": 0, "added": 0}
    colours = {"macro": MACRO, "cell": CELL, "unused": UNUSED, "used": USED, "added": ADDED}
    for layer in ("macro", "cell", "unused", "used", "added"):
        for name, master, x, y, orient in instances:
            if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            kind = kind_of(name, h > 1.0)
            if kind != layer:
                continue
            x0, y0 = x / units * args.scale, y / units * args.scale
            x1, y1 = x0 + w * args.scale - 1, y0 + h * args.scale - 1
            fill(x0, y0, x1, y1, colours[kind])
            if kind in ("used", "unused", "added"):
                margin = args.frame * args.scale * (0.5 if kind == "unused" else 1.0)
                frame(x0 - margin, y0 - margin, x1 + margin, y1 + margin, colours[kind])
            drawn[kind] += 1

    if drawn["used"] != len(used) or drawn["added"] != len(added):
        sys.exit(f"eco_picture: drew {drawn['used']} of the {len(used)} listed spares and "
                 f"{drawn['added']} of the {len(added)} added cells")
    write_png(args.out, width, height, pixels)
    print(f"eco_picture: {drawn['used']} used spares, {drawn['added']} added cells, "
          f"{drawn['unused']} unused spares marked, {drawn['macro']} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# layout_map.py : PNG map of a placed layout with marked cells
# ============================================================================
#
#   layout_map.py DEF OUT.png --lef CELLS.lef [--lef MACRO.lef ...]
#                 [--mark COLOUR=GLOB ...] [--added COLOUR=CHANGES]
#                 [--scale PX_PER_UM]
#
# Draws the die, the macros (dark grey) and the standard cells (grey, shaded
# by how much of a pixel they cover; fill, decap and tap cells left out),
# then each cell whose name matches a --mark glob as a dot of its colour
# (red, blue, green, orange), so that a few small cells, such as spares or
# an ECO's new cells, show on the whole block. --added marks the cells that
# an ECO round's change list (lines "added NAME ...") names; the first mark
# that matches a cell gives its colour.

import argparse
import fnmatch
import re
import struct
import sys
import zlib

COLOURS = {"red": (220, 30, 30), "blue": (30, 60, 220), "green": (20, 150, 40), "orange": (240, 140, 0)}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if die is None:
        sys.exit(f"layout_map: no DIEAREA in {path}")
    return die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        channel.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="PNG map of a placed layout with marked cells")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mark", action="append", default=[])
    parser.add_argument("--added", action="append", default=[])
    parser.add_argument("--scale", type=float, default=0.5)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    marks = []
    for item in args.mark:
        colour, _, glob = item.partition("=")
        if colour not in COLOURS or not glob:
            sys.exit(f"layout_map: a mark is COLOUR=GLOB with COLOUR one of {', '.join(COLOURS)}: {item}")
        marks.append((COLOURS[colour], glob))
    for item in args.added:
        colour, _, path = item.partition("=")
        if colour not in COLOURS or not path:
            sys.exit(f"layout_map: --added is COLOUR=FILE with COLOUR one of {', '.join(COLOURS)}: {item}")
        with open(path) as channel:
            names = {line.split()[1].replace("\\", "") for line in channel if line.startswith("added ")}
        if not names:
            sys.exit(f"layout_map: {path} names no added cell")
        marks.append((COLOURS[colour], names))

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    cover = [[0.0] * width for _ in range(height)]
    macros = []
    marked = []
    missing = set()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if w > 100 and h > 100:
            macros.append((x, y, w, h))
            continue
        if re.search(r"__(fill|decap|tapvpwrvgnd)", master):
            continue
        for colour, glob in marks:
            if name in glob if isinstance(glob, set) else fnmatch.fnmatchcase(name, glob):
                marked.append((x + w / 2, y + h / 2, colour))
                break
        px = int((x + w / 2 - die[0]) * args.scale)
        py = int((y + h / 2 - die[1]) * args.scale)
        if 0 <= px < width and 0 <= py < height:
            cover[py][px] += w * h * args.scale * args.scale
    if missing:
        sys.exit(f"layout_map: no size for {len(missing)} masters, such as {sorted(missing)[0]}")

    pixels = [[255] * (3 * width) for _ in range(height)]
    for py in range(height):
        row = pixels[height - 1 - py]
        for px in range(width):
            shade = int(255 - min(cover[py][px], 1.0) * 150)
            row[3 * px:3 * px + 3] = [shade, shade, shade]
    for x, y, w, h in macros:
        for py in range(int((y - die[1]) * args.scale), int((y + h - die[1]) * args.scale)):
            row = pixels[height - 1 - py]
            for px in range(int((x - die[0]) * args.scale), int((x + w - die[0]) * args.scale)):
                row[3 * px:3 * px + 3] = [90, 90, 90]
    for x, y, colour in marked:
        cx = int((x - die[0]) * args.scale)
        cy = int((y - die[1]) * args.scale)
        for py in range(cy - 2, cy + 3):
            for px in range(cx - 2, cx + 3):
                if 0 <= px < width and 0 <= py < height:
                    pixels[height - 1 - py][3 * px:3 * px + 3] = list(colour)
    write_png(args.png, width, height, pixels)
    print(f"layout_map: {args.png}, {width} x {height} px, {len(macros)} macros, {len(marked)} marked cells")


if __name__ == "__main__":
    main()

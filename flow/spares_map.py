#!/usr/bin/env python3
# ==============================================================================
# spares_map.py : picture of spare groups and their reach
# ==============================================================================

import argparse
import math
import re
import struct
import sys
import zlib

# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"spares_map: no units in {path}")
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"spares_map: no die area in {path}")
    die = [float(value) / units for value in match.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spares_map: no components in {path}")
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, components


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------


class Canvas:
    def __init__(self, width_um, height_um, scale):
        self.scale = scale
        self.width = int(math.ceil(width_um * scale)) + 1
        self.height = int(math.ceil(height_um * scale)) + 1
        self.pixels = bytearray(b"\x00\x00\x00" * self.width * self.height)

    def point(self, x, y, color):
        column = int(x * self.scale)
        row = self.height - 1 - int(y * self.scale)
        if 0 <= column < self.width and 0 <= row < self.height:
            offset = 3 * (row * self.width + column)
            self.pixels[offset:offset + 3] = bytes(color)

    def box(self, x0, y0, x1, y1, color, fill=True):
        step = 1.0 / self.scale
        x = x0
        while x <= x1:
            if fill:
                y = y0
                while y <= y1:
                    self.point(x, y, color)
                    y += step
            else:
                self.point(x, y0, color)
                self.point(x, y1, color)
            x += step
        if not fill:
            y = y0
            while y <= y1:
                self.point(x0, y, color)
                self.point(x1, y, color)
                y += step

    def circle(self, cx, cy, radius, color):
        steps = int(2 * math.pi * radius * self.scale) + 1
        for index in range(steps):
            angle = 2 * math.pi * index / steps
            self.point(cx + radius * math.cos(angle), cy + radius * math.sin(angle), color)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
                        for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                         chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

CELL = (70, 70, 70)
MACRO = (60, 110, 60)
GROUP = (255, 60, 60)
REACH = (150, 90, 30)
CLOCKED = (80, 160, 255)
REVISION = (80, 255, 120)
OUTLINE = (200, 200, 200)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.5)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    canvas = Canvas(die[2] - die[0], die[3] - die[1], args.scale)

    groups = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spares_map: no size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((x, y, x + width, y + height))
            continue
        if height > 20:
            canvas.box(x, y, x + width, y + height, MACRO)
        elif not name.startswith(("fill", "FILL", "TAP")):
            canvas.point(x + width / 2, y + height / 2, CELL)

    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if re.match(r"spare_(clk|aclk)_\d+$", name):
            canvas.box(x - 4, y - 4, x + width + 4, y + height + 4, CLOCKED)
        elif ".u_revision_" in name:
            canvas.box(x - 3, y - 3, x + width + 3, y + height + 3, REVISION)

    for boxes in groups.values():
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        canvas.box(x0 - 4, y0 - 4, x1 + 4, y1 + 4, GROUP)
        canvas.circle((x0 + x1) / 2, (y0 + y1) / 2, args.reach, REACH)

    canvas.box(die[0], die[1], die[2], die[3], OUTLINE, fill=False)
    canvas.write(args.out)
    print(f"spares_map: {len(groups)} groups drawn to {args.out}")


if __name__ == "__main__":
    main()

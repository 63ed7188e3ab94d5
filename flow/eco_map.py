#!/usr/bin/env python3
# ==============================================================================
# eco_map.py : picture of a metal change's nets and cells
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_map import Canvas, read_def, read_sizes  # noqa: E402

LAYER_COLORS = {
    "Metal1": (90, 90, 255),
    "Metal2": (255, 80, 80),
    "Metal3": (80, 220, 80),
    "Metal4": (255, 200, 60),
    "Metal5": (220, 90, 255),
}
CELL = (55, 55, 55)
SPARE_IDLE = (110, 60, 60)
SPARE_USED = (255, 255, 255)
BASE_LOAD = (90, 170, 255)


def read_routes(path, names, units):
    """Wire segments {layer: [(x0, y0, x1, y1)]} and pins of the named nets"""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco_map: no nets in {path}")
    segments = {}
    pins = {}
    found = set()
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        body = match.group(2)
        head = body.split("+")[0]
        pins[name] = [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                      if inst != "PIN"]
        for part in re.split(r"\+ ROUTED|NEW", body)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = points[-1] if points else (None, None)
                px = last[0] if x == "*" else float(x) / units
                py = last[1] if y == "*" else float(y) / units
                points.append((px, py))
            for first, second in zip(points, points[1:]):
                segments.setdefault(layer, []).append((*first, *second))
    missing = set(names) - found
    if missing:
        sys.exit(f"eco_map: nets not in {path}: {sorted(missing)[:5]}")
    return segments, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="report of the metal change: spare cells and nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=15.0)
    parser.add_argument("--scale", type=float, default=4.0)
    args = parser.parse_args()

    spares, nets = [], []
    for line in open(args.changes):
        if line.startswith("spare cells:"):
            spares = line.split(":", 1)[1].replace("{", "").replace("}", "").split()
        elif line.startswith("nets:"):
            nets = [name.replace("\\", "") for name in
                    re.findall(r"\{[^}]*\}|\S+", line.split(":", 1)[1])]
            nets = [name.strip("{}") for name in nets]
    if not spares or not nets:
        sys.exit(f"eco_map: no spare cells or nets in {args.changes}")

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1))
    segments, pins = read_routes(args.def_file, set(nets), units)

    # The region holds every wire of the changed nets
    xs, ys = [], []
    for layer_segments in segments.values():
        for x0, y0, x1, y1 in layer_segments:
            xs += [x0, x1]
            ys += [y0, y1]
    x_min, x_max = min(xs) - args.margin, max(xs) + args.margin
    y_min, y_max = min(ys) - args.margin, max(ys) + args.margin

    canvas = Canvas(x_max - x_min, y_max - y_min, args.scale)
    loads = {inst for name in nets for inst in pins.get(name, [])}
    used = set(spares)
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if x + width < x_min or x > x_max or y + height < y_min or y > y_max:
            continue
        if name.startswith(("fill", "FILL")) or master.startswith("sg13g2_fill"):
            continue
        box = (x - x_min, y - y_min, x + width - x_min, y + height - y_min)
        if name in used:
            canvas.box(*box, SPARE_USED)
        elif name.startswith("spare_"):
            canvas.box(*box, SPARE_IDLE)
        elif name in loads:
            canvas.box(*box, BASE_LOAD)
        else:
            canvas.box(*box, CELL, fill=False)
    for layer, layer_segments in segments.items():
        color = LAYER_COLORS.get(layer, (200, 200, 200))
        for x0, y0, x1, y1 in layer_segments:
            steps = int(max(abs(x1 - x0), abs(y1 - y0)) * args.scale) + 1
            for index in range(steps + 1):
                fraction = index / steps
                for offset in (-0.12, 0.0, 0.12):
                    canvas.point(x0 + (x1 - x0) * fraction - x_min + offset,
                                 y0 + (y1 - y0) * fraction - y_min + offset, color)
    canvas.write(args.out)
    print(f"eco_map: {len(nets)} nets and {len(spares)} spare cells over "
          f"({x_min:.1f}, {y_min:.1f}) to ({x_max:.1f}, {y_max:.1f}) um in {args.out}")


if __name__ == "__main__":
    main()

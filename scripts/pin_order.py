#!/usr/bin/env python3
# ==============================================================================
# pin_order.py : pin-order file of the block for its neighbours
# ==============================================================================

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"pin_order: {path} has no units, die area or PINS section")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale

    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        layer = re.search(r"LAYER (\w+)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            sys.exit(f"pin_order: pin {name.group(1)} lacks a direction, layer or place")
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        pins.append((name.group(1), direction.group(1).lower(), layer.group(1), x, y))
    return width, height, pins


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_pins(args.def_file)
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, width, height)
        offset = y if edge in ("west", "east") else x
        rows.append((("north", "east", "south", "west").index(edge), offset, edge, name, direction, layer))
    rows.sort()

    # Offsets run from the die's south-west corner: up the west and east
    # edges, and rightwards along the north and south edges.
    with open(args.out, "w") as handle:
        handle.write("# pin order of ventoux_mac, written by scripts/pin_order.py from the routed DEF\n")
        handle.write(f"# die {width:.2f} x {height:.2f} um; offset in um from the south-west corner\n")
        handle.write(f"# {'edge':<6} {'offset':>9}  {'layer':<7} {'direction':<9} pin\n")
        for _, offset, edge, name, direction, layer in rows:
            handle.write(f"{edge:<8} {offset:>9.3f}  {layer:<7} {direction:<9} {name}\n")
    print(f"pin_order: {len(rows)} pins written to {args.out}")


if __name__ == "__main__":
    main()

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


def read_order(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"pin_order: {path}:{number}: unread line: {line.rstrip()}")
            edge, _, layer, direction, name = fields
            rows.append((edge, layer, direction, name))
    if not rows:
        sys.exit(f"pin_order: {path} lists no pins")
    return rows


# Two layouts of one cell must give each edge the same pins, in the same
# order, on the same layers; only the offsets may differ
def compare(path, reference):
    ours, theirs = read_order(path), read_order(reference)
    faults = []
    for edge in ("north", "east", "south", "west"):
        mine = [row for row in ours if row[0] == edge]
        other = [row for row in theirs if row[0] == edge]
        if len(mine) != len(other):
            faults.append(f"{edge}: {len(mine)} pins against {len(other)}")
            continue
        for index, (a, b) in enumerate(zip(mine, other)):
            if a != b:
                faults.append(f"{edge}: pin {index} is {a[3]} on {a[1]} ({a[2]}) against {b[3]} on {b[1]} ({b[2]})")
                break
        else:
            print(f"PASS pin order {edge}: {len(mine)} pins in the same order, layers and directions")
    for fault in faults:
        print(f"FAIL pin order {fault}")
    print(f"pin_order: {path} against {reference}: {len(faults)} edges differ")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs=2, metavar=("PINS", "REFERENCE"),
                        help="compare two pin-order files edge by edge, offsets aside")
    args = parser.parse_args()
    if args.compare:
        return compare(*args.compare)
    if not (args.def_file and args.out):
        parser.error("--def and --out, or --compare")

    width, height, pins = read_pins(args.def_file)
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, width, height)
        offset = y if edge in ("west", "east") else x
        rows.append((("north", "east", "south", "west").index(edge), offset, edge, name, direction, layer))
    rows.sort()

    with open(args.out, "w") as handle:
        handle.write("# pin order of ventoux_mac, written by scripts/pin_order.py from the routed DEF\n")
        handle.write(f"# die {width:.2f} x {height:.2f} um; offset in um from the south-west corner\n")
        handle.write(f"# {'edge':<6} {'offset':>9}  {'layer':<7} {'direction':<9} pin\n")
        for _, offset, edge, name, direction, layer in rows:
            handle.write(f"{edge:<8} {offset:>9.3f}  {layer:<7} {direction:<9} {name}\n")
    print(f"pin_order: {len(rows)} pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

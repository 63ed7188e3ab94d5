#!/usr/bin/env python3
# ==============================================================================
# area_split.py : placed area by unit and macro, layouts side by side
# ==============================================================================

import argparse
import re
import sys

# Filler, decap and antenna cells belong to no unit.
FILL = re.compile(r"^sg13g2_(fill|decap|antennanp)")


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
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def unit_of(instance, master, macro_masters):
    if master in macro_masters:
        return "macro " + instance.split(".")[-3].replace("\\", "") if instance.count(".") >= 2 else "macro"
    name = instance.replace("\\", "")
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return "unnamed logic, clock tree, repair, ties, spares"


def split(def_path, sizes, macro_masters):
    areas = {}
    in_components = False
    pending = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            words = line.split()
            if words and words[0] == "-":
                pending = (words[1], words[2])
            if pending and line.rstrip().endswith(";"):
                instance, master = pending
                pending = None
                if FILL.match(master):
                    continue
                if master not in sizes:
                    sys.exit(f"area_split.py: no LEF size for {master} ({instance})")
                unit = unit_of(instance, master, macro_masters)
                areas[unit] = areas.get(unit, 0.0) + sizes[master]
    if not areas:
        sys.exit(f"area_split.py: no components in {def_path}")
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--macro", nargs="+", required=True, help="macro masters")
    parser.add_argument("--layout", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    columns = [(name, split(path, sizes, set(arguments.macro))) for name, path in arguments.layout]
    units = sorted({unit for _, areas in columns for unit in areas},
                   key=lambda unit: (unit.startswith("macro"), unit.startswith("unnamed"), unit))
    print(f"{'unit':48s}" + "".join(f"{name:>16s}" for name, _ in columns))
    print(f"{'':48s}" + "".join(f"{'um2':>16s}" for _ in columns))
    for unit in units:
        print(f"{unit:48s}" + "".join(f"{areas.get(unit, 0.0):16,.0f}" for _, areas in columns))
    print(f"{'total, without fill, decap and antenna cells':48s}" + "".join(f"{sum(areas.values()):16,.0f}" for _, areas in columns))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# antenna_lef.py : antenna figures of the block's signal pins
# ==============================================================================

import argparse
import re
import sys
import tomllib
from collections import defaultdict

GATE_TOLERANCE  = 1e-4
METAL_TOLERANCE = 0.01


def fail(message):
    sys.exit(f"antenna_lef: ERROR: {message}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_blocks(text, keyword):
    pattern = rf"^[ \t]*(?i:{keyword})[ \t]+([^\s;]+)(?:[ \t]+DEFAULT)?[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$"
    return re.finditer(pattern, text, re.S | re.M)


def read_lef(path, library):
    text = re.sub(r"#.*", "", open(path).read())
    text = re.sub(r"^PROPERTYDEFINITIONS.*?^END PROPERTYDEFINITIONS", "", text, flags=re.S | re.M)

    for block in lef_blocks(text, "LAYER"):
        body = block.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if kind and kind.group(1).upper() in ("ROUTING", "CUT") and block.group(1) not in library["stack"]:
            library["stack"].append(block.group(1))
        if kind:
            library["layers"][block.group(1)] = {
                "type": kind.group(1).upper(),
                "width": float(width.group(1)) if width else None,
            }

    for block in lef_blocks(text, "VIA"):
        shapes = []
        layer = None
        for statement in block.group(2).split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        library["vias"][block.group(1)] = shapes

    for block in lef_blocks(text, "MACRO"):
        body = block.group(2)
        pins = {}
        for pin in lef_blocks(body, "PIN"):
            statements = [statement.split() for statement in pin.group(2).split(";")]
            figures = {"DIRECTION": "INPUT", "USE": "SIGNAL", "gate": [], "diff": []}
            for words in statements:
                if words[:1] == ["DIRECTION"]:
                    figures["DIRECTION"] = words[1]
                elif words[:1] == ["USE"]:
                    figures["USE"] = words[1]
                elif words[:1] == ["ANTENNAGATEAREA"]:
                    figures["gate"].append(float(words[1]))
                elif words[:1] == ["ANTENNADIFFAREA"]:
                    figures["diff"].append(float(words[1]))
            pins[pin.group(1)] = figures
        diode = re.search(r"\bCLASS\s+CORE\s+ANTENNACELL\b", body) is not None
        library["macros"][block.group(1)] = {"pins": pins, "diode": diode, "file": path}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def read_def_vias(section, library):
    scale = library["scale"]
    for entry in section.split(";"):
        words = tokens(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]

        # A via of a form that is not read is kept as None, and fails only
        # where a pin's net uses it
        if "POLYGON" in words or "PATTERN" in words or "OFFSET" in words or "ORIGIN" in words:
            library["vias"][name] = None
            continue

        if "VIARULE" not in words:
            shapes = []
            for index, word in enumerate(words):
                if word == "RECT":
                    values = [int(value) / scale for value in words[index + 2:index + 10] if value not in ("(", ")")]
                    shapes.append((words[index + 1], tuple(values[:4])))
            library["vias"][name] = shapes
            continue

        def option(key, count):
            index = words.index(key)
            return [int(value) for value in words[index + 1:index + 1 + count]]

        bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        cut_x, cut_y = (value / scale for value in option("CUTSIZE", 2))
        space_x, space_y = (value / scale for value in option("CUTSPACING", 2))
        bottom_x, bottom_y, top_x, top_y = (value / scale for value in option("ENCLOSURE", 4))
        rows, columns = option("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        shapes = [
            (bottom, (-array_x / 2 - bottom_x, -array_y / 2 - bottom_y, array_x / 2 + bottom_x, array_y / 2 + bottom_y)),
            (top, (-array_x / 2 - top_x, -array_y / 2 - top_y, array_x / 2 + top_x, array_y / 2 + top_y)),
        ]
        for row in range(rows):
            for column in range(columns):
                x = -array_x / 2 + column * (cut_x + space_x)
                y = -array_y / 2 + row * (cut_y + space_y)
                shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
        library["vias"][name] = shapes


def read_def(path, library):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE")
    library["scale"] = float(units.group(1))

    read_def_vias(def_section(text, "VIAS"), library)

    rules = {}
    for entry in def_section(text, "NONDEFAULTRULES").split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name:
            rules[name.group(1)] = {layer: int(width) / library["scale"]
                                    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}

    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", def_section(text, "COMPONENTS"), re.M):
        masters[match.group(1)] = match.group(2)

    pins = {}
    for entry in def_section(text, "PINS").split(";"):
        name = re.search(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        if re.search(r"\+ (POLYGON|VIA)\b", entry):
            fail(f"pin {name.group(1)} has a polygon or via shape, which is not read")
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            boxes = re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not (boxes and place):
                continue
            if place.group(3) != "N":
                fail(f"pin {name.group(1)} is placed with orientation {place.group(3)}, which is not read")
            x0, y0 = int(place.group(1)), int(place.group(2))
            for layer, *box in boxes:
                shapes.append((layer, tuple((int(value) + offset) / library["scale"] for value, offset
                                            in zip(box, (x0, y0, x0, y0)))))
        pins[name.group(1)] = {
            "net": name.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "shapes": shapes,
        }

    wanted = {pin["net"] for pin in pins.values()}
    nets = {}
    for entry in def_section(text, "NETS").split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head and head.group(1) in wanted:
            nets[head.group(1)] = read_net(entry, library, rules)
    return masters, pins, nets


def read_net(entry, library, rules):
    words = tokens(entry)
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:close][:2]))
        index = close + 1

    rule = None
    if "NONDEFAULTRULE" in words:
        rule = rules.get(words[words.index("NONDEFAULTRULE") + 1])

    wires = []
    vias = []
    routing = False
    layer = None
    point = None
    widths = rule
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if routing:
                layer, point, widths = words[index], None, rule
                index += 1
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer, point, widths = words[index + 1], None, rule
            index += 2
            continue
        if word == "TAPER":
            widths = None
            index += 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
            fail(f"net {words[1]} uses {word} in its routing, which is not read")
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None:
                wires.append((layer, point, (x, y, extension), widths))
            point = (x, y, extension)
            index = close + 1
            continue
        if word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            wires.append((layer, None, (point[0] + values[0], point[1] + values[1],
                                        point[0] + values[2], point[1] + values[3]), widths))
            index += 7
            continue
        if word in library["vias"]:
            orientation = "N"
            if index + 1 < len(words) and words[index + 1] in ("N", "R0", "S", "R180", "E", "R270", "W", "R90",
                                                               "FN", "MX", "FS", "MY", "FE", "FW", "MXR90",
                                                               "MYR90"):
                orientation = words[index + 1]
                index += 1
            if orientation not in ("N", "R0"):
                fail(f"net {words[1]} has via {word} in orientation {orientation}, which is not read")
            if not library["vias"][word]:
                fail(f"net {words[1]} has via {word}, whose shapes are not read")
            vias.append((word, point))
            layers = [shape_layer for shape_layer, _ in library["vias"][word]
                      if library["layers"].get(shape_layer, {}).get("type") == "ROUTING"]
            others = [other for other in layers if other != layer]
            if others:
                layer = others[0]
            index += 1
            continue
        fail(f"net {words[1]}: cannot read '{word}' in its routing")

    return {"connections": connections, "wires": wires, "vias": vias}


# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def net_shapes(net, library):
    scale = library["scale"]
    shapes = defaultdict(list)

    for layer, start, end, widths in net["wires"]:
        if start is None:
            shapes[layer].append(tuple(value / scale for value in end))
            continue
        width = (widths or {}).get(layer) or library["layers"][layer]["width"]
        if width is None:
            fail(f"layer {layer} has no WIDTH in the technology LEF")
        half = width / 2
        (x1, y1, reach1), (x2, y2, reach2) = sorted([start, end], key=lambda point: point[:2])
        reach1 = half if reach1 is None else reach1 / scale
        reach2 = half if reach2 is None else reach2 / scale
        x1, y1, x2, y2 = (value / scale for value in (x1, y1, x2, y2))
        if y1 == y2:
            shapes[layer].append((x1 - reach1, y1 - half, x2 + reach2, y1 + half))
        elif x1 == x2:
            shapes[layer].append((x1 - half, y1 - reach1, x1 + half, y2 + reach2))
        else:
            fail(f"a diagonal wire on {layer} is not read")

    for name, point in net["vias"]:
        x, y = (value / scale for value in point[:2])
        for layer, (left, bottom, right, upper) in library["vias"][name]:
            shapes[layer].append((x + left, y + bottom, x + right, y + upper))
    return shapes


# The area of each layer is taken when that layer is made: only the shapes
# that reach the pin through that layer and the ones below it count, as the
# chip's wire on that layer sees them.
def reach_by_layer(shapes, pin_shapes, library):
    stack = library["stack"]
    items = [(layer, box, True) for layer, box in pin_shapes]
    items += [(layer, box, False) for layer, boxes in shapes.items() for box in boxes]

    def touching(first, second):
        (layer_a, box_a, _), (layer_b, box_b, _) = first, second
        if box_a[0] > box_b[2] or box_b[0] > box_a[2] or box_a[1] > box_b[3] or box_b[1] > box_a[3]:
            return False
        if layer_a == layer_b:
            return True
        step = abs(stack.index(layer_a) - stack.index(layer_b))
        kinds = {library["layers"][layer_a]["type"], library["layers"][layer_b]["type"]}
        return step == 1 and kinds == {"ROUTING", "CUT"}

    metal = {}
    cut = {}
    beyond = {}
    used = {item[0] for item in items}
    for position, layer in enumerate(stack):
        if layer not in used:
            continue
        below = set(stack[:position + 1])
        members = [item for item in items if item[0] in below]
        reached = [item for item in members if item[2]]
        if not reached:
            continue
        queue = list(reached)
        seen = {id(item) for item in reached}
        while queue:
            current = queue.pop()
            for other in members:
                if id(other) not in seen and touching(current, other):
                    seen.add(id(other))
                    queue.append(other)
        boxes = [item[1] for item in members if id(item) in seen and item[0] == layer]
        if not boxes:
            continue
        area = union_area(boxes)
        pin_area = union_area([item[1] for item in reached if item[0] == layer])
        if library["layers"][layer]["type"] == "ROUTING":
            metal[layer] = area
        else:
            cut[layer] = area
        beyond[layer] = area - pin_area
    return metal, cut, beyond


def pin_figures(name, pin, nets, masters, library, unread):
    net = nets.get(pin["net"])
    if net is None:
        fail(f"pin {name}: net {pin['net']} is not in the NETS section")

    cells = [(instance, terminal) for instance, terminal in net["connections"] if instance != "PIN"]
    if not cells:
        if name in unread:
            return None
        fail(f"pin {name}: net {pin['net']} reaches no cell inside the block")

    gate = 0.0
    diff = 0.0
    # A cell pin's figures on several layers describe one gate or one
    # diffusion, so the largest is taken, not the sum
    for instance, terminal in cells:
        master = masters.get(instance)
        if master not in library["macros"]:
            fail(f"pin {name}: instance {instance} has master {master}, which no LEF defines")
        macro = library["macros"][master]
        figures = macro["pins"].get(terminal)
        if figures is None:
            fail(f"pin {name}: {master} has no pin {terminal} in {macro['file']}")
        if figures["USE"] in ("POWER", "GROUND"):
            continue
        if macro["diode"]:
            if not figures["diff"]:
                fail(f"pin {name}: antenna cell {master}/{terminal} has no ANTENNADIFFAREA in {macro['file']}")
            diff += max(figures["diff"])
        elif figures["DIRECTION"] == "INPUT":
            if not figures["gate"]:
                fail(f"pin {name}: {master}/{terminal} ({instance}) has no ANTENNAGATEAREA in {macro['file']}")
            gate += max(figures["gate"], default=0.0)
        elif figures["DIRECTION"] in ("OUTPUT", "INOUT"):
            if not figures["diff"]:
                fail(f"pin {name}: {master}/{terminal} ({instance}) has no ANTENNADIFFAREA in {macro['file']}")
            diff += max(figures["diff"])
            gate += max(figures["gate"], default=0.0)

    if pin["direction"] == "INPUT" and gate == 0.0:
        fail(f"pin {name}: input reaches cells but no gate")
    if pin["direction"] == "OUTPUT" and diff == 0.0:
        fail(f"pin {name}: output has no driver inside the block")

    if not pin["shapes"]:
        fail(f"pin {name} has no shape in the DEF")
    shapes = net_shapes(net, library)
    for layer in [layer for layer, _ in pin["shapes"]] + list(shapes):
        if layer not in library["stack"]:
            fail(f"pin {name}: shape on layer {layer}, which the technology LEF does not define")
    metal, cut, beyond = reach_by_layer(shapes, pin["shapes"], library)
    return {"gate": gate, "diff": diff, "metal": metal, "cut": cut, "beyond": beyond, "cells": cells}


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def statements(figures):
    lines = []
    for layer, area in figures["metal"].items():
        lines.append(f"ANTENNAPARTIALMETALAREA {area:.6f} LAYER {layer} ;")
    for layer, area in figures["cut"].items():
        lines.append(f"ANTENNAPARTIALCUTAREA {area:.6f} LAYER {layer} ;")
    if figures["diff"] > 0.0:
        lines.append(f"ANTENNADIFFAREA {figures['diff']:.6f} ;")
    if figures["gate"] > 0.0:
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append(f"ANTENNAGATEAREA {figures['gate']:.6f} ;")
    return lines


def stated(body):
    found = {"gate": 0.0, "diff": 0.0, "metal": defaultdict(float), "cut": defaultdict(float), "any": False}
    for keyword, value, layer in re.findall(r"^\s*(ANTENNA\w+)\s+([\d.eE+-]+)(?:\s+LAYER\s+(\S+))?\s*;", body, re.M):
        found["any"] = True
        if keyword == "ANTENNAGATEAREA":
            found["gate"] = max(found["gate"], float(value))
        elif keyword == "ANTENNADIFFAREA":
            found["diff"] = max(found["diff"], float(value))
        elif keyword == "ANTENNAPARTIALMETALAREA":
            found["metal"][layer] += float(value)
        elif keyword == "ANTENNAPARTIALCUTAREA":
            found["cut"][layer] += float(value)
    return found


def close(ours, theirs, tolerance):
    return abs(ours - theirs) <= tolerance * max(1.0, abs(ours), abs(theirs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--unread", help="sign-off configuration whose unread_input list names pins with no load")
    arguments = parser.parse_args()

    unread_names = []
    if arguments.unread:
        with open(arguments.unread, "rb") as handle:
            for allow in tomllib.load(handle).get("allow", []):
                if allow.get("what") == "unread_input":
                    unread_names += allow.get("names", [])

    library = {"layers": {}, "stack": [], "vias": {}, "macros": {}, "scale": 1000.0}
    for path in arguments.lef:
        read_lef(path, library)
    masters, pins, nets = read_def(arguments.def_file, library)

    def is_unread(name):
        return any(name == entry or re.fullmatch(re.escape(entry) + r"\[\d+\]", name) for entry in unread_names)

    unread = {name for name in pins if is_unread(name)}

    abstract = open(arguments.abstract).read()
    if not re.search(r"^MACRO (\S+)\n(.*?)^END \1", abstract, re.S | re.M):
        fail(f"{arguments.abstract} holds no MACRO")

    rows = []
    errors = []
    added = 0
    kept = 0

    def annotate(match):
        nonlocal added, kept
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            return match.group(0)
        if name not in pins:
            errors.append(f"pin {name} of the abstract is not in the DEF")
            return match.group(0)
        figures = pin_figures(name, pins[name], nets, masters, library, unread)
        present = stated(body)
        if figures is None:
            if present["any"]:
                errors.append(f"pin {name} has no load, yet the abstract states antenna figures")
            rows.append((name, pins[name]["direction"], "no load", 0.0, 0.0, 0.0, "", "unread input"))
            return match.group(0)

        ours_metal = sum(figures["metal"].values())
        if present["any"]:
            kept += 1
            if not close(figures["gate"], present["gate"], GATE_TOLERANCE):
                errors.append(f"pin {name}: gate area {figures['gate']:.6f} from the cells, "
                              f"{present['gate']:.6f} in the abstract")
            if not close(figures["diff"], present["diff"], GATE_TOLERANCE):
                errors.append(f"pin {name}: diffusion area {figures['diff']:.6f} from the cells, "
                              f"{present['diff']:.6f} in the abstract")
            # A writer may count the pin's own shape or leave it out
            theirs_metal = sum(present["metal"].values())
            theirs = {**present["metal"], **present["cut"]}
            ours = {**figures["metal"], **figures["cut"]}
            for layer in sorted(set(ours) | set(theirs)):
                stated_area = theirs.get(layer, 0.0)
                candidates = (ours.get(layer, 0.0), figures["beyond"].get(layer, 0.0))
                if all(abs(area - stated_area) > METAL_TOLERANCE * max(1.0, area) for area in candidates):
                    errors.append(f"pin {name}: {layer} area {candidates[0]:.4f} from the wires "
                                  f"({candidates[1]:.4f} beside the pin shape), {stated_area:.4f} in the abstract")
            rows.append((name, pins[name]["direction"], "kept", figures["gate"], figures["diff"], ours_metal,
                         f"{present['gate']:.6f} {present['diff']:.6f} {theirs_metal:.4f}", ""))
            return match.group(0)

        added += 1
        lines = "".join(f"    {line}\n" for line in statements(figures))
        rows.append((name, pins[name]["direction"], "added", figures["gate"], figures["diff"], ours_metal, "", ""))
        position = re.search(r"^\s*USE \w+\s*;\n", body, re.M)
        if not position:
            errors.append(f"pin {name} of the abstract has no USE statement")
            return match.group(0)
        cut = position.end()
        return f"  PIN {name}\n{body[:cut]}{lines}{body[cut:]}\n  END {name}"

    text = re.sub(r"^  PIN (\S+)\n(.*?)\n  END \1[ \t]*$", annotate, abstract, flags=re.S | re.M)

    signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    listed = {row[0] for row in rows}
    for name in signal_pins:
        if name not in listed:
            errors.append(f"signal pin {name} of the DEF is missing from the abstract")

    with open(arguments.report, "w") as report:
        report.write(f"{'pin':<24} {'dir':<6} {'action':<8} {'gate um2':>10} {'diff um2':>10} {'metal um2':>10}"
                     f"  abstract gate diff metal\n")
        for name, direction, action, gate, diff, metal, theirs, note in sorted(rows):
            report.write(f"{name:<24} {direction:<6} {action:<8} {gate:10.6f} {diff:10.6f} {metal:10.4f}"
                         f"  {theirs}{note}\n")
        report.write(f"\n{len(rows)} signal pins: {kept} with the writer's figures checked, {added} filled in, "
                     f"{len(unread & listed)} unread inputs without figures\n")
        if kept:
            report.write("The writer's side-area and ratio statements are passed on unchecked.\n")
        for error in errors:
            report.write(f"ERROR: {error}\n")

    if errors:
        for error in errors[:20]:
            print(f"antenna_lef: ERROR: {error}", file=sys.stderr)
        fail(f"{len(errors)} pin figures disagree or are missing, see {arguments.report}")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"antenna_lef: {len(rows)} signal pins, {kept} checked against the abstract, {added} filled in, "
          f"{len(unread & listed)} unread inputs left without figures; wrote {arguments.out}")


if __name__ == "__main__":
    main()

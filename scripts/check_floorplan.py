#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan rules
# ==============================================================================

import argparse
import fnmatch
import math
import re
import subprocess
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

ASPECT_RATIO = 1.25
UTILIZATION_TOLERANCE_PCT = 1.0

# Each layout's starting utilization, the distance within which every
# point of its rows must find a spare group (None: SPARE_REACH), and the
# orientations of its SRAM column from the top
TWO_PORT_COLUMN = ["N", "FS", "N", "FS", "N"]
SINGLE_PORT_COLUMN = ["N", "FS", "N", "FS", "N", "FS"]
LAYOUT_TARGETS = {
    "dropin": {"utilization": 53.0, "spare_distance": None, "column": TWO_PORT_COLUMN},
    "compact": {"utilization": 70.0, "spare_distance": 135.0, "column": TWO_PORT_COLUMN},
    "sp": {"utilization": 53.0, "spare_distance": 135.0, "column": SINGLE_PORT_COLUMN},
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
EXCHANGE_LAYER = "Metal3"
EXCHANGE_BITS = 33
SCAN_CHAINS = 8
PIXEL_CHAIN_SPREAD = 0.10

# Spare groups hold the masters and counts of SPARE_CELLS and these ties,
# and each instance is spare_g<N>_<kind>, with a _<i> suffix on kinds of
# more than one cell.
SPARE_TIES = [("sg13g2_tielo", 4), ("sg13g2_tiehi", 1)]
SPARE_KINDS = {"sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_inv_1": "inv",
               "sg13g2_a21oi_1": "a21oi", "sg13g2_o21ai_1": "o21ai", "sg13g2_mux2_1": "mux2",
               "sg13g2_buf_4": "buf", "sg13g2_sdfrbpq_1": "flop", "sg13g2_antennanp": "diode",
               "sg13g2_tielo": "tielo", "sg13g2_tiehi": "tiehi"}
SPARE_GRID_UM = 10.0
SPARE_GROUP = re.compile(r"spare_g(\d+)_(.+)")

# Clocked spare flops by clock port, beside the instances of a prefix
CLOCKED_SPARES = [("aclk", "u_register_file.", 2), ("clk", "u_pixel_input.u_line_timing.", 2)]
SCAN_ENABLE_PORT = "scan_en"

REVISION_BITS = 4
REVISION_CELLS = {"u_high": "sg13g2_tiehi", "u_low": "sg13g2_tielo", "u_read": "sg13g2_and2_1"}

PIN_SIDES = {
    "north": ["clk", "aclk", "rst_n", "aresetn", "pix_*", "s_axi_*", "scan_*", "test_mode"],
    "south": ["res_*"],
    "west": ["xw_*"],
    "east": ["xe_*"],
}

DEF_ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                         "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}

SETTINGS = ["TECH_LEF", "SC_LEF", "MACRO_LEF_FILES", "SRAM_MASTER", "CORE_UTILIZATION",
            "DIE_ASPECT_RATIO", "NORTH_BAND_SHARE", "SRAM_CHANNEL", "SRAM_BACK_GAP",
            "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIXEL_CLOCK",
            "AXI_CLOCK", "SCAN_CHAINS_PIXEL", "SCAN_CHAINS_AXI", "SPARE_REACH", "SPARE_CELLS",
            "SPARE_GROUPS"]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def info(self, text):
        print(f"     {text}")


# ------------------------------------------------------------------------------
# Settings, read by make itself so that every assignment form is honoured
# ------------------------------------------------------------------------------

def read_settings(paths):
    recipe = "; ".join(f"echo '{name}=$({name})'" for name in SETTINGS)
    command = ["make", "-s", "--no-print-directory"]
    for path in paths:
        command += ["-f", path]
    command += ["--eval", f"check-floorplan-settings: ; @{recipe}", "check-floorplan-settings"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make cannot read {' '.join(paths)}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


# ------------------------------------------------------------------------------
# LEF: layer order, cell sizes and pin directions
# ------------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.routing_layers = []
        self.sites = {}
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)

    def read(self, path):
        macro = layer = pin = site = None
        layer_type = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", site]:
                    site = None
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer, layer_type = words[1], None
                elif words[0] == "TYPE" and layer is not None and macro is None:
                    layer_type = words[1].rstrip(";")
                    if layer_type == "ROUTING" and layer not in self.routing_layers:
                        self.routing_layers.append(layer)
                elif words[0] == "MACRO" and len(words) == 2:
                    macro, pin, layer = words[1], None, None
                elif macro and words[0] == "CLASS" and pin is None:
                    self.kind[macro] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin]["direction"] = words[1].rstrip(";")
                elif macro and pin and words[0] == "USE":
                    self.pins[macro][pin]["use"] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def signal_pins(self, master, direction):
        return [name for name, pin in self.pins[master].items()
                if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK")]

    def is_block(self, master):
        return self.kind.get(master) == "BLOCK"

    def is_flop(self, master):
        pins = self.pins[master]
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "GCLK" not in pins

    def is_scan_flop(self, master):
        return self.is_flop(master) and "SCD" in self.pins[master]

    def is_buffer(self, master):
        return sorted(self.signal_pins(master, "INPUT")) == ["A"] and \
            self.signal_pins(master, "OUTPUT") == ["X"]

    def is_inverter(self, master):
        return sorted(self.signal_pins(master, "INPUT")) == ["A"] and \
            self.signal_pins(master, "OUTPUT") == ["Y"]

    def is_tie(self, master):
        return not self.signal_pins(master, "INPUT") and \
            self.signal_pins(master, "OUTPUT") in (["L_HI"], ["L_LO"])


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def transform(rect, orientation):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    maps = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    points = [maps[orientation](x, y) for x, y in corners]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.read(path)

    def statements(self, handle):
        words = []
        for line in handle:
            if line.split()[:1] == ["END"]:
                if words:
                    yield words
                yield line.split()
                words = []
                continue
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.startswith("("):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)

    def read(self, path):
        section = None
        with open(path) as handle:
            for words in self.statements(handle):
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.dbu = int(words[3])
                    elif head == "DIEAREA":
                        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif head == "ROW":
                        self.read_row(words)
                    elif head in ("COMPONENTS", "PINS", "NETS"):
                        section = head
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if head != "-":
                    continue
                if section == "COMPONENTS":
                    self.read_component(words)
                elif section == "PINS":
                    self.read_pin(words)
                elif section == "NETS":
                    self.read_net(words)

    def read_row(self, words):
        site, x, y, orientation = words[2], int(words[3]), int(words[4]), words[5]
        count_x, count_y, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = int(words[at + 1]), int(words[at + 2])
        self.rows.append({"site": site, "x": x, "y": y, "orientation": orientation,
                          "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y})

    def read_component(self, words):
        name, master = words[1], words[2]
        status, location, orientation = None, None, None
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
                status = word
                location = (int(words[at + 2]), int(words[at + 3]))
                orientation = words[at + 5]
        self.components[name] = {"master": master, "status": status, "location": location,
                                 "orientation": orientation}

    def read_pin(self, words):
        name = words[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "status": None,
               "location": None, "orientation": "N", "special": False}
        at = 2
        while at < len(words):
            word = words[at]
            if word == "NET":
                pin["net"] = words[at + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[at + 1]
            elif word == "USE":
                pin["use"] = words[at + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "LAYER":
                layer = words[at + 1]
                numbers = []
                scan = at + 2
                while len(numbers) < 4 and scan < len(words):
                    if re.fullmatch(r"-?\d+", words[scan]):
                        numbers.append(int(words[scan]))
                    scan += 1
                pin["shapes"].append((layer, tuple(numbers)))
                at = scan - 1
            elif word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
                pin["status"] = word
                pin["location"] = (int(words[at + 2]), int(words[at + 3]))
                pin["orientation"] = words[at + 5]
                at += 5
            at += 1
        self.pins[name] = pin

    def read_net(self, words):
        name = words[1]
        connections = []
        at = 2
        while at < len(words) and words[at] == "(":
            connections.append((words[at + 1], words[at + 2]))
            at += 4
        self.nets[name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                self.net_layers.add((name, words[index + 1]))

    def pin_boxes(self, name):
        pin = self.pins[name]
        ox, oy = pin["location"]
        boxes = []
        for layer, rect in pin["shapes"]:
            x0, y0, x1, y1 = transform(rect, pin["orientation"])
            boxes.append((layer, (x0 + ox, y0 + oy, x1 + ox, y1 + oy)))
        return boxes

    def um(self, value):
        return value / self.dbu


# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

def component_box(design, library, name):
    component = design.components[name]
    width, height = library.size[component["master"]]
    width, height = round(width * design.dbu), round(height * design.dbu)
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(report, design, settings):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    setting = float(settings["DIE_ASPECT_RATIO"])
    report.result(setting == ASPECT_RATIO, "outline setting",
                  f"DIE_ASPECT_RATIO {setting:g}, specification {ASPECT_RATIO:g}")
    report.result(abs(height - ASPECT_RATIO * width) < 1.0, "outline",
                  f"die {design.um(width):.3f} x {design.um(height):.3f} um, height/width "
                  f"{height / width:.6f}, off by {abs(height - ASPECT_RATIO * width):.0f} dbu")


def row_rectangles(design, sites):
    rectangles = []
    for row in design.rows:
        site_width, site_height = sites[row["site"]]
        rectangles.append((row["x"], row["y"],
                           row["x"] + (row["count_x"] - 1) * row["step_x"] + site_width,
                           row["y"] + (row["count_y"] - 1) * row["step_y"] + site_height))
    return rectangles


def rows_extent(design, sites):
    rectangles = row_rectangles(design, sites)
    return (min(r[0] for r in rectangles), min(r[1] for r in rectangles),
            max(r[2] for r in rectangles), max(r[3] for r in rectangles))


def check_utilization(report, design, library, settings, sites, target):
    setting = float(settings["CORE_UTILIZATION"])
    report.result(setting == target, "utilization setting",
                  f"CORE_UTILIZATION {setting:g} %, specification {target:g} %")

    cells = macros = 0.0
    scan_flops = plain_flops = ties = 0
    unknown = set()
    for component in design.components.values():
        master = component["master"]
        if master not in library.size:
            unknown.add(master)
            continue
        width, height = library.size[master]
        if library.is_block(master):
            macros += width * height
        else:
            cells += width * height
        if library.is_scan_flop(master):
            scan_flops += 1
        elif library.is_flop(master):
            plain_flops += 1
        if master.startswith("sg13g2_tie"):
            ties += 1
    if unknown:
        report.result(False, "utilization", f"masters missing from the LEF files: {', '.join(sorted(unknown))}")
        return

    core = rows_extent(design, sites)
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_area
    report.info(f"floorplan DEF {design.path}: cells {cells:.0f} um2 ({scan_flops} scan flops, "
                f"{ties} tie cells), macros {macros:.0f} um2, core {core_area:.0f} um2")
    report.result(plain_flops == 0 and scan_flops > 0, "scan flops at floorplan",
                  f"{scan_flops} scan flops, {plain_flops} flops without scan")
    report.result(abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT, "utilization",
                  f"{utilization:.2f} % at the floorplan, target {target:g} "
                  f"+/- {UTILIZATION_TOLERANCE_PCT:g} points")


def find_srams(design, settings):
    master = settings["SRAM_MASTER"]
    return [name for name, component in design.components.items() if component["master"] == master]


def check_srams(report, design, library, settings, sites, expected):
    srams = find_srams(design, settings)
    if not report.result(len(srams) == len(expected), "SRAM count",
                         f"{len(srams)} instances of {settings['SRAM_MASTER']}, {len(expected)} expected"):
        return None
    unplaced = [unescape(name) for name in srams if design.components[name]["status"] != "FIXED"]
    report.result(not unplaced, "SRAM status", "all FIXED" if not unplaced else f"not FIXED: {', '.join(unplaced)}")
    if any(design.components[name]["location"] is None for name in srams):
        return None

    boxes = {name: component_box(design, library, name) for name in srams}
    column = sorted(srams, key=lambda name: -boxes[name][3])
    orientations = [design.components[name]["orientation"] for name in column]
    for index, name in enumerate(column):
        report.info(f"S{index} {unescape(name)} {orientations[index]} "
                    f"({DEF_ORIENTATION_NAMES.get(orientations[index], '?')}) at "
                    f"({design.um(boxes[name][0]):.2f}, {design.um(boxes[name][1]):.2f})")
    report.result(orientations == expected, "SRAM orientation",
                  f"top to bottom {' '.join(orientations)}, expected {' '.join(expected)}")
    by_name = sorted(srams, key=lambda name: natural_key(unescape(name)))
    report.result(by_name == column, "SRAM order", f"S0 to S{len(column) - 1} top to bottom in instance order"
                  if by_name == column else f"top to bottom {[unescape(n) for n in column]}")

    core = rows_extent(design, sites)
    halo = round(float(settings["MACRO_PLACE_HALO"]) * design.dbu)
    lefts = {boxes[name][0] for name in column}
    report.result(len(lefts) == 1 and core[0] <= min(lefts) <= core[0] + halo, "SRAM column",
                  f"left edges at {sorted(design.um(x) for x in lefts)} um, core west edge "
                  f"{design.um(core[0]):.2f} um")

    row_height = max(size[1] for size in sites.values())
    north_band = float(settings["NORTH_BAND_SHARE"]) * (core[3] - core[1])
    band_bottom = core[3] - north_band
    top = boxes[column[0]][3]
    report.result(band_bottom - row_height <= top <= band_bottom, "SRAM column top",
                  f"S0 top at {design.um(top):.2f} um, north band from {design.um(band_bottom):.2f} um")

    channel = round(float(settings["SRAM_CHANNEL"]) * design.dbu)
    back_gap = round(float(settings["SRAM_BACK_GAP"]) * design.dbu)
    gaps_ok = True
    for index in range(len(column) - 1):
        upper, lower = boxes[column[index]], boxes[column[index + 1]]
        gap = upper[1] - lower[3]
        facing = expected[index] == "N" and expected[index + 1] == "FS"
        wanted = channel if facing else back_gap
        kind = "channel" if facing else "back gap"
        ok = wanted <= gap < wanted + row_height
        gaps_ok &= ok
        report.info(f"S{index}-S{index + 1} {kind} {design.um(gap):.2f} um, setting {design.um(wanted):.2f} um")
    report.result(gaps_ok, "SRAM channels", "channels and back gaps as set, within one row"
                  if gaps_ok else "a channel or back gap differs from the settings")
    return column, boxes


def check_keepouts(report, design, library, settings, sites, boxes, label):
    halo = round(float(settings["MACRO_PLACE_HALO"]) * design.dbu)
    zones = {name: grow(box, halo) for name, box in boxes.items()}
    rows_in = [row for row in row_rectangles(design, sites)
               if any(overlaps(row, zone) for zone in zones.values())]
    report.result(not rows_in, f"halo rows ({label})",
                  f"no row within {design.um(halo):.2f} um of an SRAM" if not rows_in
                  else f"{len(rows_in)} rows reach into an SRAM halo")

    intruders = []
    for name, component in design.components.items():
        master = component["master"]
        if library.is_block(master) or component["location"] is None:
            continue
        box = component_box(design, library, name)
        for sram, zone in zones.items():
            if overlaps(box, zone):
                intruders.append(unescape(name))
                break
    report.result(not intruders, f"halo cells ({label})",
                  "no cell inside an SRAM halo" if not intruders
                  else f"{len(intruders)} cells inside an SRAM halo, e.g. {', '.join(intruders[:5])}")


def pin_side(design, boxes):
    x0, y0, x1, y1 = design.die
    sides = set()
    for _, box in boxes:
        if box[3] == y1:
            sides.add("north")
        if box[1] == y0:
            sides.add("south")
        if box[0] == x0:
            sides.add("west")
        if box[2] == x1:
            sides.add("east")
    return sides


def signal_pins(design):
    return [name for name, pin in design.pins.items()
            if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]


def check_pins(report, design, srams):
    names = signal_pins(design)
    wrong, unmatched, unplaced = [], [], []
    for name in names:
        pin = design.pins[name]
        if pin["location"] is None or not pin["shapes"]:
            unplaced.append(name)
            continue
        wanted = [side for side, patterns in PIN_SIDES.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            unmatched.append(name)
            continue
        sides = pin_side(design, design.pin_boxes(name))
        if sides != {wanted[0]}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}")
    report.result(not unplaced, "pins placed", f"{len(names)} signal pins" if not unplaced
                  else f"unplaced: {', '.join(unplaced[:10])}")
    report.result(not unmatched, "pin names", "every pin belongs to an edge group" if not unmatched
                  else f"pins of no group: {', '.join(unmatched[:10])}")
    report.result(not wrong, "pin sides", "north, south, west and east groups on their edges"
                  if not wrong else f"{len(wrong)} pins on the wrong edge, e.g. {', '.join(wrong[:6])}")
    for required in ("clk", "aclk", "rst_n", "aresetn", "test_mode", "scan_en"):
        if required not in design.pins:
            report.result(False, "pin names", f"{required} missing")

    layers = {layer for name in names for layer, _ in design.pins[name]["shapes"]}
    report.result(layers <= set(SIGNAL_LAYERS), "pin layers",
                  f"signal pins on {sorted(layers)}")

    column, boxes = srams if srams else (None, None)
    check_exchange_pins(report, design, boxes[column[0]][3] if column else None)


def check_exchange_pins(report, design, column_top):
    pairs = []
    for bit in range(EXCHANGE_BITS):
        pairs.append((f"xe_out[{bit}]", f"xw_in[{bit}]"))
        pairs.append((f"xw_out[{bit}]", f"xe_in[{bit}]"))
    missing = sorted({name for pair in pairs for name in pair if name not in design.pins
                      or design.pins[name]["location"] is None})
    if not report.result(not missing, "exchange pins", f"{4 * EXCHANGE_BITS} pins present"
                         if not missing else f"missing or unplaced: {', '.join(missing[:8])}"):
        return

    off_layer = []
    for name in sorted({name for pair in pairs for name in pair}):
        layers = {layer for layer, _ in design.pin_boxes(name)}
        if layers != {EXCHANGE_LAYER}:
            off_layer.append(f"{name} on {sorted(layers)}")
    report.result(not off_layer, "exchange layer", f"every exchange pin on {EXCHANGE_LAYER}"
                  if not off_layer else ", ".join(off_layer[:6]))

    mismatched = []
    for east, west in pairs:
        east_box = design.pin_boxes(east)[0][1]
        west_box = design.pin_boxes(west)[0][1]
        if (east_box[1], east_box[3]) != (west_box[1], west_box[3]):
            mismatched.append(f"{east} {design.um(east_box[1]):.3f}-{design.um(east_box[3]):.3f} "
                              f"against {west} {design.um(west_box[1]):.3f}-{design.um(west_box[3]):.3f}")
    report.result(not mismatched, "exchange offsets",
                  "each xe_out[i] level with xw_in[i] and each xw_out[i] with xe_in[i]"
                  if not mismatched else f"{len(mismatched)} pairs apart, e.g. {'; '.join(mismatched[:3])}")

    if column_top is not None:
        low = [name for pair in pairs for name in pair
               if design.pin_boxes(name)[0][1][1] < column_top]
        report.result(not low, "exchange band", "exchange pins above the SRAM column"
                      if not low else f"{len(low)} pins beside the SRAM column, e.g. {', '.join(low[:4])}")


def check_layers(report, design, library, settings):
    order = library.routing_layers
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and order.index(low) <= order.index(high)
    report.result(ok, "routing layers setting", f"signals on {low} to {high}, allowed "
                  f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    routed = {layer for _, layer in design.net_layers}
    if routed:
        above = sorted(routed - set(SIGNAL_LAYERS) - {"VIRTUAL"})
        report.result(not above, "routing layers", f"signal wires on {sorted(routed)}")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.design.components[inst]["master"]

    def loads(self, net):
        result = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                result.append(("PIN", pin))
            elif self.library.pins[self.master(inst)].get(pin, {}).get("direction") == "INPUT":
                result.append((inst, pin))
        return result

    def output_nets(self, inst):
        master = self.master(inst)
        return [self.net_of[(inst, pin)] for pin in self.library.signal_pins(master, "OUTPUT")
                if (inst, pin) in self.net_of]

    def clock_domains(self, clocks):
        domain = {}
        for clock in clocks:
            if clock not in self.port_net:
                continue
            pending, seen = [self.port_net[clock]], set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in self.loads(net):
                    if inst == "PIN":
                        continue
                    master = self.master(inst)
                    if self.library.is_flop(master):
                        if pin == "CLK":
                            domain.setdefault(inst, set()).add(clock)
                    elif not self.library.is_block(master):
                        pending.extend(self.output_nets(inst))
        return domain

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
            elif self.library.pins[self.master(inst)].get(pin, {}).get("direction") == "OUTPUT":
                return inst, pin
        return None

    # The first driver behind buffers and inverters, with the number of
    # inverters passed
    def source(self, net):
        seen, inversions = set(), 0
        while net is not None and net not in seen:
            seen.add(net)
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                return found, inversions
            master = self.master(found[0])
            if self.library.is_buffer(master):
                net = self.net_of.get((found[0], "A"))
            elif self.library.is_inverter(master):
                net = self.net_of.get((found[0], "A"))
                inversions += 1
            else:
                return found, inversions
        return None, inversions

    # Clock pins that a port reaches through buffers and inverters alone
    def free_clock_pins(self, port):
        pins, pending, seen = set(), [self.port_net.get(port)], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                if inst == "PIN":
                    continue
                master = self.master(inst)
                if self.library.is_buffer(master) or self.library.is_inverter(master):
                    pending.extend(self.output_nets(inst))
                elif pin == "CLK":
                    pins.add(inst)
        return pins

    # Repair can put buffers and inverter pairs into a chain, so both are
    # followed from one flop's Q to the next flop's SCD.
    def next_scan_stage(self, net):
        stages, pending, seen = set(), [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stages.add(("PIN", pin))
                    continue
                master = self.master(inst)
                if self.library.is_scan_flop(master) and pin == "SCD":
                    stages.add((inst, pin))
                elif self.library.is_buffer(master) or self.library.is_inverter(master):
                    pending.extend(self.output_nets(inst))
        return sorted(stages)


def check_scan(report, design, library, settings, netlist):
    pixel_clock, axi_clock = settings["PIXEL_CLOCK"], settings["AXI_CLOCK"]
    domains = netlist.clock_domains([pixel_clock, axi_clock])
    scan_flops = {name for name, component in design.components.items()
                  if library.is_scan_flop(component["master"])}
    tied_spares = {name for name in scan_flops if SPARE_GROUP.fullmatch(name)}
    plain = [name for name, component in design.components.items()
             if library.is_flop(component["master"]) and name not in scan_flops]

    inputs = sorted((name for name in design.pins if name.startswith("scan_in[")), key=natural_key)
    chains, broken = {}, []
    for port in inputs:
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        chain, net = [], netlist.port_net.get(port)
        end = None
        while net is not None:
            stages = netlist.next_scan_stage(net)
            if len(stages) != 1:
                broken.append(f"chain {index} forks or stops after {len(chain)} flops "
                              f"({len(stages)} next stages)")
                break
            inst, pin = stages[0]
            if inst == "PIN":
                end = pin
                break
            if inst in chain or len(chain) > len(scan_flops):
                broken.append(f"chain {index} loops at {unescape(inst)}")
                break
            chain.append(inst)
            net = netlist.net_of.get((inst, "Q"))
        if end is not None and end != f"scan_out[{index}]":
            broken.append(f"chain {index} ends at {end}")
        chains[index] = chain

    stitched = sum(len(chain) for chain in chains.values())
    if not report.result(stitched > 0, "scan stitched", f"{stitched} flops on chains from "
                         f"{len(inputs)} scan inputs"):
        return chains
    report.result(not broken and len(chains) == SCAN_CHAINS, "scan chains",
                  f"{len(chains)} chains from scan_in to scan_out" if not broken else "; ".join(broken))

    # The flops of the spare groups have every input tied and stay off the
    # chains.
    on_chains = [inst for chain in chains.values() for inst in chain]
    missing = scan_flops - tied_spares - set(on_chains)
    report.result(not missing and not plain and len(on_chains) == len(set(on_chains)), "scan coverage",
                  f"{len(set(on_chains))} of {len(scan_flops - tied_spares)} scan flops stitched, "
                  f"{len(tied_spares)} tied spare flops left out, {len(plain)} flops without scan")

    mixed, counts = [], {pixel_clock: [], axi_clock: []}
    for index, chain in sorted(chains.items()):
        clocks = set()
        for inst in chain:
            clocks |= domains.get(inst, {"none"})
        label = "/".join(sorted(clocks)) or "empty"
        report.info(f"chain {index}: {len(chain)} flops on {label}")
        if len(clocks) != 1 or "none" in clocks:
            mixed.append(f"chain {index} on {label}")
        else:
            counts[clocks.pop()].append(len(chain))
    report.result(not mixed, "scan clocks", "no chain mixes clk and aclk flops"
                  if not mixed else "; ".join(mixed))

    wanted = {pixel_clock: int(settings["SCAN_CHAINS_PIXEL"]), axi_clock: int(settings["SCAN_CHAINS_AXI"])}
    report.result(all(len(counts[clock]) == wanted[clock] for clock in wanted), "scan chains per clock",
                  f"{len(counts[pixel_clock])} on {pixel_clock}, {len(counts[axi_clock])} on {axi_clock}, "
                  f"settings {wanted[pixel_clock]} and {wanted[axi_clock]}")
    lengths = counts[pixel_clock]
    if lengths:
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        report.result(spread <= PIXEL_CHAIN_SPREAD, "scan balance",
                      f"{pixel_clock} chains {min(lengths)} to {max(lengths)} flops, "
                      f"longest {100 * spread:.1f} % over shortest, limit {100 * PIXEL_CHAIN_SPREAD:.0f} %")
    return chains


# ------------------------------------------------------------------------------
# Spare cells and metal-revision cells
# ------------------------------------------------------------------------------

def spare_group_layout(settings):
    words = settings["SPARE_CELLS"].split()
    pairs = list(zip(words[0::2], words[1::2]))
    if len(words) % 2 or not all(count.isdigit() and int(count) > 0 for _, count in pairs):
        return None, f"SPARE_CELLS is not a list of master and count: {settings['SPARE_CELLS']}"
    unknown = [master for master, _ in pairs if master not in SPARE_KINDS]
    if unknown:
        return None, f"no instance name for {', '.join(unknown)}"
    cells = {}
    for master, count in [(master, int(count)) for master, count in pairs] + SPARE_TIES:
        kind = SPARE_KINDS[master]
        for index in range(count):
            cells[kind if count == 1 else f"{kind}_{index}"] = master
    return cells, None


def box_gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def sample_points(design, library, settings, sites):
    rows = row_rectangles(design, sites)
    halo = round(float(settings["MACRO_PLACE_HALO"]) * design.dbu)
    zones = [grow(component_box(design, library, name), halo) for name, component in design.components.items()
             if library.is_block(component["master"]) and component["location"] is not None]
    core = rows_extent(design, sites)
    step = SPARE_GRID_UM * design.dbu

    def grid(low, high):
        count = max(1, math.ceil((high - low) / step))
        return [low + (high - low) * index / count for index in range(count + 1)]

    # The grid alone can step over a strip of rows narrower than its pitch
    # beside an SRAM, so both ends of every row segment and the bottom and
    # top of every row are sampled too
    points = []
    xs = grid(core[0], core[2])
    ys = sorted(set(grid(core[1], core[3])) | {row[1] for row in rows} | {row[3] for row in rows})
    for y in ys:
        spans = [(row[0], row[2]) for row in rows if row[1] <= y <= row[3]]
        ends = {end for span in spans for end in span}
        for x in sorted(set(xs) | ends):
            if not any(low <= x <= high for low, high in spans):
                continue
            if any(zone[0] < x < zone[2] and zone[1] < y < zone[3] for zone in zones):
                continue
            points.append((x, y))
    return points, (xs[1] - xs[0]) / design.dbu


def check_spare_groups(report, design, library, settings, sites, netlist, distance):
    wanted, error = spare_group_layout(settings)
    if not report.result(wanted is not None, "spare settings", error or
                         f"{len(wanted)} cells a group with the ties, SPARE_REACH {settings['SPARE_REACH']} um"):
        return

    groups = defaultdict(dict)
    for name in design.components:
        match = SPARE_GROUP.fullmatch(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name

    faults = []
    for index, cells in sorted(groups.items()):
        missing = sorted(set(wanted) - set(cells), key=natural_key)
        extra = sorted(set(cells) - set(wanted), key=natural_key)
        wrong = [f"{kind} as {design.components[name]['master']}" for kind, name in sorted(cells.items())
                 if kind in wanted and design.components[name]["master"] != wanted[kind]]
        unplaced = [kind for kind, name in sorted(cells.items()) if design.components[name]["location"] is None]
        for label, kinds in (("lacks", missing), ("has extra", extra), ("has", wrong), ("has unplaced", unplaced)):
            if kinds:
                faults.append(f"g{index} {label} {', '.join(kinds)}")
    gaps = sorted(set(range(max(groups) + 1)) - set(groups)) if groups else []
    if gaps:
        faults.append(f"no group {', '.join(f'g{index}' for index in gaps[:6])}")
    if not groups:
        faults.append("no spare_g* instance")
    report.result(not faults, "spare groups",
                  f"{len(groups)} groups spare_g0 to spare_g{max(groups)}, each with its {len(wanted)} cells"
                  if not faults else f"{len(faults)} faults: {'; '.join(faults[:4])}")
    if not groups:
        return
    report.result(len(groups) == int(settings["SPARE_GROUPS"]), "spare count",
                  f"{len(groups)} groups, SPARE_GROUPS {settings['SPARE_GROUPS']}")

    loose = []
    for index, cells in sorted(groups.items()):
        ties = {netlist.net_of.get((name, pin)) for name in cells.values()
                if library.is_tie(design.components[name]["master"])
                for pin in library.signal_pins(design.components[name]["master"], "OUTPUT")} - {None}
        for name in sorted(cells.values(), key=natural_key):
            master = design.components[name]["master"]
            if library.is_tie(master):
                continue
            for pin in library.signal_pins(master, "INPUT"):
                if netlist.net_of.get((name, pin)) not in ties:
                    loose.append(f"{name}/{pin} not on its group's ties")
            for net in netlist.output_nets(name):
                if netlist.loads(net):
                    loose.append(f"{name} drives {net}")
    report.result(not loose, "spare ties", "every input on its own group's tie cells, every output open"
                  if not loose else f"{len(loose)} pins, e.g. {'; '.join(loose[:4])}")

    centres = {}
    for index, cells in groups.items():
        boxes = [component_box(design, library, name) for name in cells.values()
                 if design.components[name]["location"] is not None]
        if boxes:
            centres[index] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    points, pitch = sample_points(design, library, settings, sites)
    if not points or not centres:
        report.result(False, "spare coverage", f"{len(points)} points of the rows sampled, "
                      f"{len(centres)} groups placed")
        return
    worst, where = -1.0, None
    for x, y in points:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if nearest > worst:
            worst, where = nearest, (x, y)
    reach = float(settings["SPARE_REACH"])
    bound = reach if distance is None else min(reach, distance)
    report.result(design.um(worst) <= bound, "spare coverage",
                  f"largest distance to the nearest group centre {design.um(worst):.1f} um at "
                  f"({design.um(where[0]):.1f}, {design.um(where[1]):.1f}), limit {bound:g} um "
                  f"(SPARE_REACH {reach:g} um), "
                  f"{len(points)} points on a {pitch:.2f} um grid and the rows' ends and edges")
    # The grid's tiles are at most 0.9 x sqrt(2) x SPARE_REACH on a side, so
    # no group may stand farther than that from its nearest neighbour
    limit = 0.9 * math.sqrt(2.0) * reach
    neighbours = [min((math.hypot(x - ox, y - oy) for other, (ox, oy) in centres.items() if other != index),
                      default=float("inf"))
                  for index, (x, y) in centres.items()]
    report.result(design.um(max(neighbours)) <= limit, "spare pitch",
                  f"nearest group mean {design.um(sum(neighbours) / len(neighbours)):.1f} um, "
                  f"{design.um(min(neighbours)):.1f} to {design.um(max(neighbours)):.1f} um, "
                  f"tile limit {limit:.1f} um")


def check_clocked_spares(report, design, library, settings, netlist, chains):
    expected = [(f"spare_{clock}_{index}", clock, prefix)
                for clock, prefix, count in CLOCKED_SPARES for index in range(count)]
    missing = [name for name, _, _ in expected if name not in design.components]
    plain = [name for name, _, _ in expected if name in design.components
             and not library.is_scan_flop(design.components[name]["master"])]
    if not report.result(not missing and not plain, "clocked spares",
                         f"{', '.join(name for name, _, _ in expected)} present as scan flops"
                         if not missing and not plain else
                         " and ".join(text for text in (missing and f"missing: {', '.join(missing)}",
                                                        plain and f"not scan flops: {', '.join(plain)}") if text)):
        return

    pixel_clock = settings["PIXEL_CLOCK"]
    domains = netlist.clock_domains(sorted({clock for clock, _, _ in CLOCKED_SPARES}))
    free = netlist.free_clock_pins(pixel_clock)
    chain_of = {inst: index for index, chain in chains.items() for inst in chain}
    clocks, scan, data = [], [], []
    for name, clock, prefix in expected:
        reached = domains.get(name, set())
        if reached != {clock}:
            clocks.append(f"{name} CLK reached from {'/'.join(sorted(reached)) or 'no clock port'}")
        elif clock == pixel_clock and name not in free:
            clocks.append(f"{name} CLK behind a clock gate")

        enable, inversions = netlist.source(netlist.net_of.get((name, "SCE")))
        if enable != ("PIN", SCAN_ENABLE_PORT) or inversions % 2:
            scan.append(f"{name} SCE from {enable} through {inversions} inverters")
        previous, _ = netlist.source(netlist.net_of.get((name, "SCD")))
        if previous is None or not (previous[0] == "PIN" and previous[1].startswith("scan_in")
                                    or previous[0] != "PIN" and previous[1] == "Q"):
            scan.append(f"{name} SCD from {previous}")
        if name not in chain_of:
            scan.append(f"{name} on no chain")

        tie = netlist.driver(netlist.net_of.get((name, "D")))
        if tie is None or tie[0] == "PIN" or not library.is_tie(design.components[tie[0]]["master"]):
            data.append(f"{name} D from {tie}")

        box = component_box(design, library, name)
        near = min(((box_gap(box, component_box(design, library, other)), other)
                    for other, component in design.components.items()
                    if other.startswith(prefix) and component["location"] is not None),
                   default=(None, None))
        report.info(f"{name} at ({design.um(box[0]):.2f}, {design.um(box[1]):.2f}), "
                    + (f"{design.um(near[0]):.2f} um from {unescape(near[1])}" if near[1]
                       else f"no {prefix}* cell placed"))

    report.result(not clocks, "clocked spare clocks",
                  f"CLK on the nets of {' and '.join(sorted({clock for clock, _, _ in CLOCKED_SPARES}))}, "
                  f"{pixel_clock} spares on its free branch" if not clocks else "; ".join(clocks))
    report.result(not scan, "clocked spare scan",
                  f"SCE on {SCAN_ENABLE_PORT}, SCD driven, on chains "
                  f"{', '.join(str(chain_of[name]) for name, _, _ in expected)}" if not scan else "; ".join(scan))
    report.result(not data, "clocked spare data", "D of each on a tie cell" if not data else "; ".join(data))


def check_revision_cells(report, design, library, netlist, sites):
    names = {(bit, role): f"u_register_file.u_revision_{bit}.{role}"
             for bit in range(REVISION_BITS) for role in REVISION_CELLS}
    faults = []
    for (bit, role), name in sorted(names.items()):
        component = design.components.get(name)
        if component is None:
            faults.append(f"{name} missing")
        elif component["master"] != REVISION_CELLS[role]:
            faults.append(f"{name} is {component['master']}")
        elif component["location"] is None:
            faults.append(f"{name} unplaced")
    if not report.result(not faults, "revision cells", f"{len(names)} cells of {REVISION_BITS} bits"
                         if not faults else "; ".join(faults[:4])):
        return

    row_height = max(size[1] for size in sites.values())
    apart, far, values = [], [], []
    for bit in range(REVISION_BITS):
        high = component_box(design, library, names[(bit, "u_high")])
        low = component_box(design, library, names[(bit, "u_low")])
        read = component_box(design, library, names[(bit, "u_read")])
        if (high[1], high[3]) != (low[1], low[3]) or not (high[2] == low[0] or low[2] == high[0]):
            apart.append(f"bit {bit} u_high at ({design.um(high[0]):.2f}, {design.um(high[1]):.2f}), "
                         f"u_low at ({design.um(low[0]):.2f}, {design.um(low[1]):.2f})")
        pair = (min(high[0], low[0]), min(high[1], low[1]), max(high[2], low[2]), max(high[3], low[3]))
        gap = box_gap(read, pair)
        if gap > row_height:
            far.append(f"bit {bit} u_read {design.um(gap):.2f} um from its pair")
        tie = netlist.driver(netlist.net_of.get((names[(bit, "u_read")], "B")))
        if tie == (names[(bit, "u_low")], "L_LO"):
            values.append("0")
        elif tie == (names[(bit, "u_high")], "L_HI"):
            values.append("1")
        else:
            far.append(f"bit {bit} u_read B from {tie}")
    report.result(not apart, "revision pairs", "each u_high and u_low abut in one row"
                  if not apart else "; ".join(apart))
    report.result(not far, "revision read gates",
                  f"each u_read within {design.um(row_height):.2f} um of its pair and on one of its ties, "
                  f"METAL reads {''.join(reversed(values))}" if not far else "; ".join(far))


# ------------------------------------------------------------------------------
# Broken copy for the check's own test
# ------------------------------------------------------------------------------

# One exchange pin moves four tracks up, the second SRAM from the top turns
# to R0 and the first logic cell of the first spare group is deleted with its
# connections, so the offset, orientation and spare group checks must all
# fail on the copy.
def write_broken(design, library, settings, output):
    srams = find_srams(design, settings)
    boxes = {name: component_box(design, library, name) for name in srams}
    flipped = sorted(srams, key=lambda name: -boxes[name][3])[1]
    moved = "xe_out[5]"
    shift = 4 * 420

    spares = sorted((int(SPARE_GROUP.fullmatch(name).group(1)), natural_key(name), name)
                    for name, component in design.components.items()
                    if SPARE_GROUP.fullmatch(name) and not library.is_tie(component["master"]))
    if not spares:
        raise RuntimeError("the design has no spare group to break")
    deleted = spares[0][2]
    connection = re.compile(r"\(\s*" + re.escape(deleted) + r"\s+\S+\s*\)\s*")

    with open(design.path) as source, open(output, "w") as target:
        section, current, skipping = None, None, False
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                section = words[0]
                if section == "COMPONENTS":
                    line = line.replace(f"COMPONENTS {words[1]}", f"COMPONENTS {int(words[1]) - 1}", 1)
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and (skipping or words[:2] == ["-", deleted]):
                skipping = ";" not in words
                continue
            if section == "COMPONENTS" and words[:2] == ["-", flipped]:
                line = line.replace(") FS ;", ") N ;")
            if section == "PINS" and words[:1] == ["-"]:
                current = words[1]
            if section == "PINS" and current == moved and re.search(r"\+ (PLACED|FIXED) \(", line):
                line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              lambda m: f"( {m.group(1)} {int(m.group(2)) + shift} )", line, count=1)
            if section == "NETS":
                line = connection.sub("", line)
            target.write(line)
    print(f"wrote {output}: {moved} moved up {shift} dbu, {unescape(flipped)} turned to N, {deleted} deleted")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of the placed design")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan")
    parser.add_argument("--settings", required=True, nargs="+", help="flow settings (make syntax), later ones standing")
    parser.add_argument("--layout", required=True, choices=sorted(LAYOUT_TARGETS),
                        help="layout whose targets the design is held to")
    parser.add_argument("--write-broken", metavar="DEF", help="write a broken copy of --def and stop")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        missing = [name for name in SETTINGS if not settings.get(name)]
        if missing:
            raise RuntimeError(f"settings without a value: {missing}")
        lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["MACRO_LEF_FILES"].split()
        library = Library()
        for lef in lefs:
            library.read(lef)
        design = Design(args.def_file)
    except (OSError, RuntimeError, ValueError, IndexError, KeyError) as error:
        report.result(False, "inputs", f"cannot read the design or the settings: {error}")
        print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
        return 1

    if args.write_broken:
        try:
            write_broken(design, library, settings, args.write_broken)
        except (OSError, RuntimeError) as error:
            report.result(False, "broken copy", str(error))
            return 1
        return 0

    target = LAYOUT_TARGETS[args.layout]
    print(f"placed DEF {args.def_file}, settings {' '.join(args.settings)}, targets of the {args.layout} layout")
    sites = {row["site"]: tuple(round(size * design.dbu) for size in library.sites[row["site"]])
             for row in design.rows}
    try:
        floorplan = Design(args.floorplan_def)
        check_utilization(report, floorplan, library, settings, sites, target["utilization"])
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.result(False, "utilization", f"cannot read {args.floorplan_def}: {error}")

    try:
        check_outline(report, design, settings)
        srams = check_srams(report, design, library, settings, sites, target["column"])
        if srams:
            check_keepouts(report, design, library, settings, sites, srams[1], "placed")
        check_pins(report, design, srams)
        check_layers(report, design, library, settings)
        netlist = Netlist(design, library)
        chains = check_scan(report, design, library, settings, netlist)
        check_spare_groups(report, design, library, settings, sites, netlist, target["spare_distance"])
        check_clocked_spares(report, design, library, settings, netlist, chains)
        check_revision_cells(report, design, library, netlist, sites)
    except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        report.result(False, "design", f"cannot complete the checks: {error!r}")

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

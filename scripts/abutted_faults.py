#!/usr/bin/env python3
# ==============================================================================
# abutted_faults.py : SPEF and Liberty copies with one failing link
# ==============================================================================

import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"abutted_faults: {message}")
    print("FAIL")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as source:
        return source.read().split("\n")


def write(path, lines):
    with open(path, "w") as output:
        output.write("\n".join(lines))
    print(f"wrote {path}")


def spef_escape(name):
    return re.sub(r"([\[\]$.])", r"\\\1", name)


def find_net(lines, start):
    """Index range of the *D_NET block that begins at or before start."""
    first = start
    while not lines[first].startswith("*D_NET"):
        first -= 1
    last = start
    while not lines[last].startswith("*END"):
        last += 1
    return first, last


def add_lines(block, section, new_lines):
    """Insert lines at the end of a *CAP or *RES section, numbered on."""
    begin = block.index(section)
    end = begin + 1
    while end < len(block) and not block[end].startswith("*"):
        end += 1
    count = end - begin - 1
    numbered = [f"{count + index + 1} {line}" for index, line in enumerate(new_lines)]
    return block[:end] + numbered + block[end:]


# ------------------------------------------------------------------------------
# SPEF: a load on an output port, or a late clock at one flop
# ------------------------------------------------------------------------------

def capacitance_unit(lines):
    """Size of the file's capacitance unit in pF."""
    for line in lines[:100]:
        found = re.match(r"\*C_UNIT\s+(\S+)\s+(PF|FF)", line)
        if found:
            return float(found.group(1)) * (1.0 if found.group(2) == "PF" else 0.001)
    fail("no *C_UNIT in the SPEF")


def port_load(lines, port, load):
    """Adds a ground capacitance in pF at the port node."""
    start = next((number for number, line in enumerate(lines) if line.startswith(f"*P {port} O")), None)
    if start is None:
        fail(f"no output port {port} in the SPEF")
    load = load / capacitance_unit(lines)
    first, last = find_net(lines, start)
    block = add_lines(lines[first:last + 1], "*CAP", [f"{port} {load}"])
    header = block[0].split()
    block[0] = f"{header[0]} {header[1]} {float(header[2]) + load:.6g}"
    print(f"{port}: {load:g} x C_UNIT added to the net {header[1]}")
    return lines[:first] + block + lines[last + 1:]


def late_clock(lines, instance, pin, resistance, load):
    """Puts a resistor between a flop's clock pin and its net, and a load in
    pF at the pin."""
    load = load / capacitance_unit(lines)
    escaped = spef_escape(instance)
    index = None
    for number, line in enumerate(lines):
        if line.startswith("*") and line.split(" ", 1)[-1] == escaped:
            index = line.split()[0]
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    if index is None:
        fail(f"no instance {instance} in the SPEF name map")
    node = f"{index}:{pin}"
    start = next((number for number, line in enumerate(lines) if line.startswith(f"*I {node} I")), None)
    if start is None:
        fail(f"no connection {node} ({instance}/{pin}) in the SPEF")
    first, last = find_net(lines, start)
    block = lines[first:last + 1]
    net = block[0].split()[1]
    inner = f"{net}:900001"
    in_parasitics = False
    for number, line in enumerate(block):
        if line in ("*CAP", "*RES"):
            in_parasitics = True
        elif in_parasitics and not line.startswith("*"):
            fields = line.split()
            block[number] = " ".join(inner if field == node else field for field in fields)
    block = add_lines(block, "*CAP", [f"{node} {load:.6g}"])
    block = add_lines(block, "*RES", [f"{inner} {node} {resistance}"])
    header = block[0].split()
    block[0] = f"{header[0]} {header[1]} {float(header[2]) + load:.6g}"
    print(f"{instance}/{pin}: behind {resistance} ohm with {load:g} x C_UNIT at the pin, net {net}")
    return lines[:first] + block + lines[last + 1:]


# ------------------------------------------------------------------------------
# Liberty: clock-to-output arcs of one output pin
# ------------------------------------------------------------------------------

def clock_to_output(lines, pin, scale, offset):
    """Sets every cell_rise and cell_fall value of the pin's clock arcs to
    value * scale + offset."""
    output = []
    in_pin = in_arc = in_table = False
    depth = 0
    changed = 0
    for line in lines:
        stripped = line.strip()
        if not in_pin and re.match(r'pin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), stripped):
            in_pin = True
            depth = 0
        if in_pin:
            if re.match(r"timing\s*\(\s*\)", stripped):
                in_arc = True
            if in_arc and re.match(r"cell_(rise|fall)\s*\(", stripped):
                in_table = True
            if in_table and "values" in line or (in_table and stripped.startswith('"')):
                line = NUMBER.sub(lambda match: f"{float(match.group(0)) * scale + offset:.5f}", line)
                changed += 1
            if in_table and stripped.endswith("}"):
                in_table = False
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                in_pin = in_arc = False
        output.append(line)
    if changed == 0:
        fail(f"no clock-to-output table of {pin} in the Liberty file")
    print(f"{pin}: {changed} table rows set to value x {scale} + {offset} ns")
    return output


def main():
    parser = argparse.ArgumentParser(description="Copies of the block's SPEF and Liberty views with one failing link")
    parser.add_argument("--spef", required=True, help="routed SPEF, with NAME_CORNER.spef taken where it exists")
    parser.add_argument("--view", required=True, help="Liberty view, {corner} for the corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--setup-bit", type=int, default=12)
    parser.add_argument("--hold-bit", type=int, default=10)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    def source(template, corner):
        if "{corner}" in template:
            return template.replace("{corner}", corner)
        corner_file = f"{os.path.splitext(template)[0]}_{corner}.spef"
        return corner_file if os.path.isfile(corner_file) else template

    def target(name):
        return os.path.join(arguments.work, name)

    # Setup at slow: 2 pF more on the west instance's xe_out pin
    lines = read(source(arguments.spef, "slow"))
    write(target("setup_slow.spef"), port_load(lines, f"xe_out[{arguments.setup_bit}]", 2.0))

    # Hold at fast: the clock of the flop that captures xe_in reaches it through
    # 20 kohm with 0.1 pF at the pin, about 2 ns late.
    lines = read(source(arguments.spef, "fast"))
    flop = f"u_edge_exchange.xe_in_q[{arguments.hold_bit}]$_DFF_P_"
    write(target("hold_fast.spef"), late_clock(lines, flop, "CLK", 20000, 0.1))

    # Views: 8 ns more from clk to xe_out at slow, more than a clock period,
    # and 10 ps from clk to xw_out at fast
    lines = read(source(arguments.view, "slow"))
    write(target("setup_slow.lib"), clock_to_output(lines, f"xe_out[{arguments.setup_bit}]", 1.0, 8.0))
    lines = read(source(arguments.view, "fast"))
    write(target("hold_fast.lib"), clock_to_output(lines, f"xw_out[{arguments.hold_bit}]", 0.0, 0.01))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# paths_by_unit.py : worst setup path of each unit from endpoint reports
# ==============================================================================

import argparse
import re
import sys

UNITS = [
    ("front end", ("u_pixel_input", "u_consistency_check", "u_classifier", "u_solver", "u_edge_exchange")),
    ("line buffer and SRAM read", ("u_line_buffer",)),
    ("fill", ("u_fill",)),
    ("CORDIC", ("u_cordic",)),
    ("result output", ("u_result_output",)),
    ("memory self-test", ("u_mbist",)),
    ("register file", ("u_register_file", "u_axi_reset")),
]


def unit_of(start, end, start_clock, end_clock):
    if end.endswith("/GATE"):
        return "clock-gate enables"
    if start_clock and end_clock and start_clock != end_clock:
        return "aclk to clk transfers"
    for name, prefixes in UNITS:
        if end.startswith(prefixes):
            return name
    if end.startswith("u_pixel_reset") or end.startswith("u_root"):
        return "front end"
    return "ports and top level"


def read_report(path, registers, flow_only):
    rows = []
    pattern = re.compile(r"^(\S+)\s+\((\S+)\)\s+(\S+)\s+\((\S+)\)\s+(-?[0-9.]+)\s*$")
    with open(path) as report:
        lines = report.read().splitlines()
    body = [line for line in lines[2:] if line.strip()]
    if not body:
        sys.exit(f"{path}: no endpoints")
    for line in body:
        match = pattern.match(line)
        if not match:
            sys.exit(f"{path}: unread line: {line}")
        start, _, end, _, slack = match.groups()
        if start in flow_only:
            continue
        start_inst = start.rsplit("/", 1)[0]
        end_inst = end.rsplit("/", 1)[0]
        rows.append((start, end, registers.get(start_inst), registers.get(end_inst), float(slack)))
    return rows


def read_clocks(path):
    registers = {}
    if path:
        with open(path) as table:
            for line in table:
                name, clock = line.split()
                registers[name] = clock
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", help="register and clock per line")
    parser.add_argument("--screen", type=float, default=0.6)
    parser.add_argument("--skip-start", action="append", default=[],
                        help="a startpoint that the flow times and sign-off holds constant")
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT")
    args = parser.parse_args()

    registers = read_clocks(args.clocks)
    tables = {}
    labels = []
    for item in args.reports:
        label, path = item.split("=", 1)
        labels.append(label)
        for start, end, start_clock, end_clock, slack in read_report(path, registers, set(args.skip_start)):
            unit = unit_of(start, end, start_clock, end_clock)
            entry = tables.setdefault(unit, {}).setdefault(label, [None, 0, ""])
            if entry[0] is None or slack < entry[0]:
                entry[0] = slack
                entry[2] = f"{start} -> {end}"
            if slack < args.screen:
                entry[1] += 1

    order = [name for name, _ in UNITS] + ["aclk to clk transfers", "clock-gate enables", "ports and top level"]
    for unit in order:
        if unit not in tables:
            continue
        cells = []
        for label in labels:
            worst, below, _ = tables[unit].get(label, [None, 0, ""])
            cells.append("n/a" if worst is None else f"{worst:+.3f} ({below})")
        print(f"{unit:28s} " + "  ".join(f"{cell:>16s}" for cell in cells))
        print(f"{'':28s} worst in {labels[-1]}: {tables[unit].get(labels[-1], [0, 0, 'none'])[2]}")


if __name__ == "__main__":
    main()

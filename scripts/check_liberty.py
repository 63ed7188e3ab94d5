#!/usr/bin/env python3
# ==============================================================================
# check_liberty.py : Liberty views against the routed block's port timing
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

TOLERANCE = 0.03

# A figure within 10 ps of zero is held to 3% of 10 ps (0.3 ps), because a
# share of a figure near zero measures nothing: an input whose setup and
# hold paths nearly cancel reads 0.8 ps in the block and 1.0 ps in its
# view. The arcs that pass only on this floor are listed.
NEAR_ZERO = 0.010


def port_declarations(netlist, top):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {top} in {netlist}")
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    if not ports:
        raise ValueError(f"no port declarations in module {top} of {netlist}")
    return ports


def write_wrapper(path, ports, top):
    with open(path, "w") as wrapper:
        wrapper.write(f"module view_top ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            wrapper.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for _, _, name in ports)
        wrapper.write(f"  {top} u_block ({connections});\nendmodule\n")


def run_session(sta, script, environment, log):
    with open(log, "w") as output:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def read_table(path):
    values = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if len(words) == 4:
                name = words[0].strip("{}")
                values[(name, words[2])] = None if words[3] == "none" else float(words[3])
    return values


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


def compare(report, corner, netlist_table, view_table):
    faults, compared, worst, floored = [], 0, (0.0, None), []
    for key in sorted(set(netlist_table) | set(view_table)):
        port, kind = key
        block = netlist_table.get(key)
        view = view_table.get(key)
        if key not in view_table or (block is None) != (view is None):
            faults.append(f"{port} {kind}: block {block}, view {'no arc' if view is None else view}")
            continue
        if block is None:
            continue
        compared += 1
        error = abs(view - block)
        allowed = TOLERANCE * max(abs(block), NEAR_ZERO)
        share = error / abs(block) if block else (0.0 if error == 0 else float("inf"))
        if error / allowed > worst[0] or worst[1] is None:
            worst = (error / allowed, f"{port} {kind} block {block:.4f} ns, view {view:.4f} ns")
        if error > allowed:
            faults.append(f"{port} {kind}: block {block:.4f} ns, view {view:.4f} ns, {100 * share:.1f} %")
        elif error > TOLERANCE * abs(block):
            floored.append(f"{port} {kind} (block {1000 * block:.2f} ps, view {1000 * view:.2f} ps)")
    if worst[1]:
        print(f"     {corner}: largest error against its limit at {worst[1]}, {worst[0]:.2f} times the allowed")
    print(f"     {corner}: {len(floored)} arcs pass on the 0.3 ps floor near zero"
          + (f": {', '.join(floored)}" if floored else ""))
    report.result(compared > 0 and not faults, f"liberty {corner}",
                  f"{compared} arcs within {100 * TOLERANCE:g} % of the routed block, or 0.3 ps near zero"
                  if compared and not faults else
                  f"{len(faults)} of {compared} arcs apart, e.g. {'; '.join(faults[:5])}" if faults
                  else "no arc to compare")


def main():
    parser = argparse.ArgumentParser(description="Liberty views against the routed block")
    parser.add_argument("--netlist", required=True, help="routed netlist (Verilog)")
    parser.add_argument("--spef", required=True, help="SPEF of the routed block; NAME_CORNER.spef wins")
    parser.add_argument("--view", required=True, help="Liberty view, with {corner} in the name")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--work", required=True, help="folder for tables and logs")
    parser.add_argument("--sta", default="sta", help="static timing command")
    args = parser.parse_args()

    report = Report()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")
    top = os.environ.get("DESIGN_TOP", "ventoux_mac")
    os.makedirs(args.work, exist_ok=True)

    try:
        wrapper = os.path.join(args.work, "view_top.v")
        write_wrapper(wrapper, port_declarations(args.netlist, top), top)
    except (OSError, ValueError) as error:
        report.result(False, "liberty", f"cannot read the routed netlist: {error}")
        print(f"check_liberty: {report.passed} passed, {report.failed} failed")
        return 1

    for corner in args.corners:
        view = args.view.format(corner=corner)
        if not os.path.exists(view):
            report.result(False, f"liberty {corner}", f"the view {view} is not built yet")
            continue
        clocks = os.path.join(args.work, f"port_clocks.{corner}.txt")
        tables = {}
        for source in ("netlist", "view"):
            table = os.path.join(args.work, f"port_timing.{source}.{corner}.txt")
            log = os.path.join(args.work, f"port_timing.{source}.{corner}.log")
            environment = dict(os.environ, PORT_SOURCE=source, CHECK_CORNER=corner, PORT_TABLE=table,
                               PORT_CLOCKS=clocks, CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef,
                               PORT_VIEW=view, PORT_WRAPPER=wrapper)
            if os.path.exists(table):
                os.remove(table)
            if run_session(args.sta, script, environment, log) != 0 or not os.path.exists(table):
                report.result(False, f"liberty {corner}", f"timing of the {source} did not run, see {log}")
                break
            tables[source] = read_table(table)
        else:
            print(f"     {corner}: view {view}")
            compare(report, corner, tables["netlist"], tables["view"])

    print(f"check_liberty: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

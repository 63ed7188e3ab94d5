#!/usr/bin/env python3
# ==============================================================================
# power_split.py : power tables by unit, register group and clock level
# ==============================================================================

import argparse
import collections
import os
import re
import sys

KINDS = ("flop", "gate", "buffer", "logic", "sram")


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


# ------------------------------------------------------------------------------
# Records of one mode
# ------------------------------------------------------------------------------

def unit_of(name, kind):
    match = re.match(r"\\?([^./]+)[./]", name)
    if match:
        return match.group(1)
    return "clock_tree" if kind in ("gate", "buffer") else "top_level"


# Bit and generate indices, the synthesis cell suffix and a trailing _reg are
# dropped, so every bit of one register counts as one group.
def stem_of(name):
    stem = name.lstrip("\\")
    stem = re.sub(r"\$_.*$", "", stem)
    stem = re.sub(r"\\?\[\d+\\?\]", "", stem)
    stem = re.sub(r"_reg(_\d+_)*$", "", stem)
    return stem


def read_totals(path):
    totals = {}
    with open(path) as file:
        for line in file:
            words = line.split(None, 1)
            if len(words) == 2:
                totals[words[0]] = words[1].strip()
    return totals


def read_instances(path):
    records = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            values = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("internal_w", "switching_w", "leakage_w", "total_w", "clock_mhz"):
                values[key] = float(values[key])
            values["level"] = int(values["level"])
            values["unit"] = unit_of(values["name"], values["kind"])
            values["stem"] = stem_of(values["name"]) if values["kind"] == "flop" else ""
            records.append(values)
    return records


def total_mw(records, key="total_w"):
    return 1e3 * sum(record[key] for record in records)


def grouped(records, key):
    groups = collections.defaultdict(list)
    for record in records:
        groups[key(record)].append(record)
    return groups


# ------------------------------------------------------------------------------
# Text tables
# ------------------------------------------------------------------------------

def table(headers, units, rows):
    columns = list(zip(*([headers, units] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    numeric = [2 * sum(bool(re.match(r"^[-+]?[\d.]+$", str(row[index]))) for row in rows) > len(rows)
               for index in range(len(headers))]
    lines = []
    for row in [headers, units] + rows:
        cells = []
        for index, cell in enumerate(row):
            cells.append(str(cell).rjust(widths[index]) if numeric[index] else str(cell).ljust(widths[index]))
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def share(value, whole):
    return f"{100.0 * value / whole:.1f}" if whole else "0.0"


def mean_rate(records):
    return sum(record["clock_mhz"] for record in records) / len(records) if records else 0.0


# ------------------------------------------------------------------------------
# Tables of one mode
# ------------------------------------------------------------------------------

def unit_rows(records, total):
    rows = []
    units = grouped(records, lambda record: record["unit"])
    for unit, members in sorted(units.items(), key=lambda item: -total_mw(item[1])):
        kinds = grouped(members, lambda record: record["kind"])
        rows.append([unit, len(members), len(kinds.get("flop", []))]
                    + [mw(total_mw(kinds.get(kind, []))) for kind in KINDS]
                    + [mw(total_mw(members)), share(total_mw(members), total)])
    kinds = grouped(records, lambda record: record["kind"])
    rows.append(["total", len(records), len(kinds.get("flop", []))]
                + [mw(total_mw(kinds.get(kind, []))) for kind in KINDS]
                + [mw(total_mw(records)), "100.0"])
    return rows


def domain_key(record):
    return (record["clock"], record["gate"])


def ordered_domains(flops):
    domains = grouped(flops, domain_key)
    return sorted(domains.items(), key=lambda item: (item[0][1] != "none", -total_mw(item[1]), -len(item[1])))


def level_row(clock, level, members, sinks):
    gated = [record for record in members if record["gate"] != "none"]
    return [clock, level, len(members), sum(1 for record in members if record["kind"] == "buffer"),
            sum(1 for record in members if record["kind"] == "gate"), len(gated), len(sinks),
            mw(total_mw(members, "internal_w"), 4), mw(total_mw(members, "switching_w"), 4),
            mw(total_mw(members, "leakage_w"), 4), mw(total_mw(members), 4), mw(total_mw(gated), 4)]


def mode_tables(mode, totals, records):
    total = 1e3 * float(totals["total_w"])
    flops = [record for record in records if record["kind"] == "flop"]
    tree = [record for record in records if record["kind"] in ("gate", "buffer")]
    gates = {record["name"]: record for record in records if record["kind"] == "gate"}
    sinks = [record for record in records if record["kind"] in ("flop", "sram")]
    out = []

    out.append(f"Power of mode {mode} by unit, register group and clock level")
    out.append("")
    out.append(f"netlist  {totals['netlist']}")
    out.append(f"SPEF     {totals['spef']}")
    out.append(f"VCD      {totals['vcd']}, scope {totals['scope']}, "
               f"{totals['annotated_pct']}% of {totals['annotated_pins']} pins annotated")
    out.append(f"total    {total:.3f} mW in the design total, {total_mw(records):.3f} mW over "
               f"{len(records)} instances")

    out.append("")
    out.append("1. Power by unit")
    out.append("")
    out.append("The unit is the first part of the instance name. Clock-tree cells and logic without one")
    out.append("stand in clock_tree and top_level.")
    out.append("")
    out.append(table(["unit", "cells", "flops", "flops", "gates", "tree", "logic", "sram", "total", "share"],
                     ["", "", "", "mW", "mW", "mW", "mW", "mW", "mW", "%"], unit_rows(records, total)))

    out.append("")
    out.append("2. Flops by clock gate")
    out.append("")
    out.append("Each flop is taken to the nearest clock gate above it, or to its clock port where there")
    out.append("is none. The clock rate is the mean at the flops' clock pins in this window.")
    out.append("")
    rows = []
    for (clock, gate), members in ordered_domains(flops):
        level = gates[gate]["level"] if gate in gates else ""
        rows.append([gate, clock, level, mw(mean_rate(members), 1), len(members), mw(total_mw(members)),
                     mw(total_mw(members) * 1e3 / len(members), 2), share(total_mw(members), total)])
    rows.append(["total", "", "", "", len(flops), mw(total_mw(flops)), "", share(total_mw(flops), total)])
    out.append(table(["gate", "clock", "level", "clock", "flops", "power", "per flop", "share"],
                     ["", "", "", "MHz", "", "mW", "uW", "%"], rows))

    out.append("")
    out.append("3. Flops by clock gate, unit and clock")
    out.append("")
    out.append("The rows with gate none are the flops outside every clock gate.")
    out.append("")
    rows = []
    for (clock, gate), members in ordered_domains(flops):
        units = grouped(members, lambda record: record["unit"])
        for unit, unit_members in sorted(units.items(), key=lambda item: -total_mw(item[1])):
            rows.append([gate, unit, clock, len(unit_members), mw(total_mw(unit_members)),
                         mw(total_mw(unit_members) * 1e3 / len(unit_members), 2),
                         share(total_mw(unit_members), total)])
    out.append(table(["gate", "unit", "clock", "flops", "power", "per flop", "share"],
                     ["", "", "", "", "mW", "uW", "%"], rows))

    for title, gated in (("4. Ungated register groups by unit", False), ("5. Gated register groups by unit", True)):
        out.append("")
        out.append(title)
        out.append("")
        out.append("A group holds the flops of one register name without its bit and generate indices.")
        out.append("Units come in order of their power here, and groups by power within a unit.")
        out.append("")
        chosen = [record for record in flops if (record["gate"] != "none") == gated]
        units = grouped(chosen, lambda record: record["unit"])
        rows = []
        for unit, unit_members in sorted(units.items(), key=lambda item: -total_mw(item[1])):
            groups = grouped(unit_members, lambda record: (record["stem"], record["clock"], record["gate"]))
            for (stem, clock, gate), members in sorted(groups.items(),
                                                       key=lambda item: (-total_mw(item[1]), -len(item[1]))):
                rows.append([stem, clock] + ([gate] if gated else [])
                            + [len(members), mw(total_mw(members), 4), share(total_mw(members), total)])
        out.append(table(["register group", "clock"] + (["gate"] if gated else []) + ["flops", "power", "share"],
                         ["", ""] + ([""] if gated else []) + ["", "mW", "%"], rows))

    out.append("")
    out.append("6. Clock tree by level")
    out.append("")
    out.append("Level 1 is driven by the clock port. Switching is the power of the nets that the level")
    out.append("drives, booked by the tool to their drivers. Level 0 is the port net, which no cell drives,")
    out.append("so it is worked out from its load and stays outside the totals. Sinks are the flop and")
    out.append("SRAM clock pins that the level drives. Gated cells are those below a clock gate, and the")
    out.append("last column is their part of the level's power.")
    out.append("")
    rows = []
    for clock in totals["clocks"].split(","):
        port = 1e3 * float(totals[f"{clock}_port_net_w"])
        rows.append([clock, 0, 0, 0, 0, 0,
                     sum(1 for record in sinks if record["clock"] == clock and record["level"] == 0),
                     mw(0.0, 4), mw(port, 4), mw(0.0, 4), mw(port, 4), mw(0.0, 4)])
        clock_tree = [record for record in tree if record["clock"] == clock]
        clock_sinks = [record for record in sinks if record["clock"] == clock]
        levels = grouped(clock_tree, lambda record: record["level"])
        for level, members in sorted(levels.items()):
            level_sinks = [record for record in clock_sinks if record["level"] == level]
            rows.append(level_row(clock, level, members, level_sinks))
        rows.append(level_row(clock, "all", clock_tree, clock_sinks))
    out.append(table(["clock", "level", "cells", "buffers", "gates", "gated", "sinks", "internal", "switching",
                      "leakage", "total", "gated"],
                     ["", "", "", "", "", "", "", "mW", "mW", "mW", "mW", "mW"], rows))
    return "\n".join(out) + "\n"


# ------------------------------------------------------------------------------
# Checks of one mode
# ------------------------------------------------------------------------------

def check_mode(report, mode, totals, records, tolerance):
    design = 1e3 * float(totals["total_w"])
    summed = total_mw(records)
    report.result(len(records) == int(totals["instances"]), f"{mode} records",
                  f"{len(records)} instance records, {totals['instances']} written by the timing session")
    report.result(design > 0.0 and abs(summed - design) <= tolerance / 100.0 * design, f"{mode} instance sum",
                  f"{summed:.4f} mW over the records, {design:.4f} mW in the design total, "
                  f"{100.0 * (summed - design) / design if design else 0.0:+.3f}% (within {tolerance}%)")

    # Each table splits the same records, so its parts must add up to them.
    flops = [record for record in records if record["kind"] == "flop"]
    tree = [record for record in records if record["kind"] in ("gate", "buffer")]
    parts = {
        "units": (sum(total_mw(members) for members in grouped(records, lambda r: r["unit"]).values()), summed),
        "flop domains": (sum(total_mw(members) for members in grouped(flops, domain_key).values()),
                         total_mw(flops)),
        "clock levels": (sum(total_mw(members) for members in
                             grouped(tree, lambda r: (r["clock"], r["level"])).values()), total_mw(tree)),
    }
    faults = [f"{name} {part:.4f} against {whole:.4f} mW" for name, (part, whole) in parts.items()
              if abs(part - whole) > tolerance / 100.0 * max(whole, 1e-9)]
    report.result(not faults, f"{mode} table sums",
                  "; ".join(faults) if faults else "units, flop domains and clock levels add up to their whole")
    untraced = [record["name"] for record in flops if record["clock"] == "none"]
    report.result(not untraced, f"{mode} flop clocks",
                  f"{len(untraced)} flops without a clock, e.g. {', '.join(untraced[:3])}" if untraced
                  else f"{len(flops)} flops, each on a clock")


# ------------------------------------------------------------------------------
# Summary over the modes
# ------------------------------------------------------------------------------

def mode_columns(data, modes, rank_mode, key, fixed, selection, digits=3):
    fixed_values = {}
    sums = collections.defaultdict(dict)
    for mode in modes:
        for group, members in grouped([record for record in data[mode][1] if selection(record)], key).items():
            fixed_values.setdefault(group, fixed(members))
            sums[group][mode] = total_mw(members)
    ordered = sorted(fixed_values, key=lambda group: (-sums[group].get(rank_mode, 0.0), group))
    return [list(group) + fixed_values[group] + [mw(sums[group].get(mode, 0.0), digits) for mode in modes]
            for group in ordered]


def summary(data, modes, rank_mode, top):
    first = data[modes[0]][0]
    count = lambda members: [len(members)]
    out = []
    out.append("Power by unit, register group and clock level in every mode")
    out.append("")
    out.append(f"netlist  {first['netlist']}")
    out.append(f"SPEF     {first['spef']}")
    out.append(f"modes    {' '.join(modes)}")

    out.append("")
    out.append("1. Totals")
    out.append("")
    out.append("Flops are split into those outside every clock gate and those behind one. The sum column")
    out.append("compares the instances with the design total, and the port nets are outside both.")
    out.append("")
    rows = []
    for mode in modes:
        totals, records = data[mode]
        design = 1e3 * float(totals["total_w"])
        kinds = grouped(records, lambda record: record["kind"])
        flops = kinds.get("flop", [])
        ungated = [record for record in flops if record["gate"] == "none"]
        gated = [record for record in flops if record["gate"] != "none"]
        port = sum(1e6 * float(totals[f"{clock}_port_net_w"]) for clock in totals["clocks"].split(","))
        rows.append([mode, mw(design), f"{100.0 * (total_mw(records) - design) / design:+.3f}",
                     len(ungated), mw(total_mw(ungated)), len(gated), mw(total_mw(gated)),
                     mw(total_mw(kinds.get("gate", []))), mw(total_mw(kinds.get("buffer", []))),
                     mw(total_mw(kinds.get("logic", []))), mw(total_mw(kinds.get("sram", []))), mw(port, 2)])
    out.append(table(["mode", "total", "sum", "ungated", "ungated", "gated", "gated", "gates", "tree", "logic",
                      "sram", "port nets"],
                     ["", "mW", "%", "flops", "mW", "flops", "mW", "mW", "mW", "mW", "mW", "uW"], rows))
    power_units = ["mW"] * len(modes)

    out.append("")
    out.append("2. Power by unit")
    out.append("")
    out.append(f"Units are in order of their power in {rank_mode}.")
    out.append("")
    rows = mode_columns(data, modes, rank_mode, lambda record: (record["unit"],), count, lambda record: True)
    out.append(table(["unit", "cells"] + modes, ["", ""] + power_units, rows))

    out.append("")
    out.append("3. Flops outside every clock gate, by unit and clock")
    out.append("")
    out.append(f"Rows are in order of their power in {rank_mode}.")
    out.append("")
    rows = mode_columns(data, modes, rank_mode, lambda record: (record["unit"], record["clock"]), count,
                        lambda record: record["kind"] == "flop" and record["gate"] == "none")
    out.append(table(["unit", "clock", "flops"] + modes, ["", "", ""] + power_units, rows))

    out.append("")
    out.append("4. Flops behind each clock gate")
    out.append("")
    out.append("The gate's own power is in the clock tree.")
    out.append("")
    rows = mode_columns(data, modes, rank_mode, lambda record: (record["gate"], record["clock"]), count,
                        lambda record: record["kind"] == "flop" and record["gate"] != "none", digits=4)
    out.append(table(["gate", "clock", "flops"] + modes, ["", "", ""] + power_units, rows))

    out.append("")
    out.append("5. Clock tree by level")
    out.append("")
    out.append("Level 1 is driven by the clock port. Gates and buffers are counted together, and the port")
    out.append("nets are left out.")
    out.append("")
    rows = mode_columns(data, modes, rank_mode, lambda record: (record["clock"], record["level"]),
                        lambda members: [len(members), sum(1 for record in members if record["kind"] == "gate")],
                        lambda record: record["kind"] in ("gate", "buffer"), digits=4)
    rows.sort(key=lambda row: (row[0] != "clk", row[0], row[1]))
    out.append(table(["clock", "level", "cells", "gates"] + modes, ["", "", "", ""] + power_units, rows))

    out.append("")
    out.append(f"6. Largest ungated register groups in {rank_mode}")
    out.append("")
    out.append(f"The {top} register groups outside every clock gate with the most power in {rank_mode}, ranked.")
    out.append("A group holds the flops of one register name without its bit and generate indices.")
    out.append("")
    rows = mode_columns(data, modes, rank_mode, lambda record: (record["stem"], record["clock"]), count,
                        lambda record: record["kind"] == "flop" and record["gate"] == "none", digits=4)
    rows = [[index + 1] + row for index, row in enumerate(rows[:top])]
    out.append(table(["rank", "register group", "clock", "flops"] + modes, ["", "", "", ""] + power_units, rows))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power tables by unit, register group and clock level")
    parser.add_argument("--work", required=True, help="folder of the timing sessions' records")
    parser.add_argument("--rank-mode", default="blanking", help="mode whose power orders the summary rows")
    parser.add_argument("--top", type=int, default=25, help="register groups in the summary")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest sum difference in percent")
    parser.add_argument("modes", nargs="+")
    arguments = parser.parse_args()

    report = Report()
    data = {}
    for mode in arguments.modes:
        totals_path = os.path.join(arguments.work, f"{mode}.totals")
        instances_path = os.path.join(arguments.work, f"{mode}.instances")
        missing = [path for path in (totals_path, instances_path) if not os.path.exists(path)]
        if missing:
            report.result(False, mode, f"no records of the timing session: {', '.join(missing)}")
            continue
        totals = read_totals(totals_path)
        records = read_instances(instances_path)
        failed = report.failed
        check_mode(report, mode, totals, records, arguments.tolerance)
        if report.failed == failed:
            data[mode] = (totals, records)
            path = os.path.join(arguments.work, f"{mode}.split.txt")
            with open(path, "w") as file:
                file.write(mode_tables(mode, totals, records))

    if report.failed == 0:
        rank_mode = arguments.rank_mode if arguments.rank_mode in data else arguments.modes[0]
        path = os.path.join(arguments.work, "power_split.txt")
        with open(path, "w") as file:
            file.write(summary(data, arguments.modes, rank_mode, arguments.top))
        print(open(path).read(), end="")
    print(f"power_split: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

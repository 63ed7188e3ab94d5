#!/usr/bin/env python3
# ==============================================================================
# reset_fault.py : netlist copy with one control output broken
# ==============================================================================

import argparse
import os
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", re.S)
FLOP = re.compile(r"^sg13g2_s?df")


def fail(message):
    print(f"reset_fault: {message}")
    print("FAIL")
    sys.exit(1)


def net_name(text):
    return " ".join(text.split())


def read_liberty(files):
    """Output pins of every cell, with the function where the cell has one."""
    outputs = {}
    functions = {}
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing Liberty file {path}")
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return outputs, functions


def evaluate(function, values):
    """Value of a Liberty function of 0 and 1 inputs, None where an input is unknown."""
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    if any(values.get(name) is None for name in names):
        return None
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), expression)
    return eval(expression) & 1


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, text, outputs, functions):
        self.text = text
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        body_start = text.index(";") + 1
        position = body_start
        for piece in text[body_start:].split(";"):
            start = position
            position += len(piece) + 1
            found = STATEMENT.match(piece)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name, body = found.groups()
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            if cell not in outputs:
                fail(f"no model of cell {cell} ({name})")
            self.instances[name] = {"cell": cell, "pins": pins, "start": start, "end": position - 1}
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs
        self.functions = functions

    def inputs(self, name):
        instance = self.instances[name]
        return {pin: net for pin, net in instance["pins"].items()
                if pin not in self.outputs[instance["cell"]]}

    def driver(self, net):
        return self.drivers.get(net, (None, None))


# ------------------------------------------------------------------------------
# Reset network and the flops behind a port
# ------------------------------------------------------------------------------

def reset_nets(netlist, reset_ports, constant_ports):
    """Nets that follow the synchronized resets in functional mode, with their
    value out of reset."""
    # values with every reset asserted, and with every reset released
    values = {"1'b0": (0, 0), "1'b1": (1, 1)}
    for port in reset_ports:
        values[port] = (0, 1)
    for port, level in constant_ports.items():
        values[port] = (level, level)
    synchronizers = [name for name, instance in netlist.instances.items()
                     if re.search(r"u_\w+_reset\.", name) and FLOP.match(instance["cell"])]
    if not synchronizers:
        fail("no reset synchronizer flops (u_*_reset.*) in the netlist")
    for name in synchronizers:
        values[netlist.instances[name]["pins"]["Q"]] = (0, 1)

    # gates to evaluate: loads of the seeded nets, and tie cells
    candidates = {name for name, instance in netlist.instances.items()
                  if instance["cell"].startswith("sg13g2_tie")}
    for net in values:
        candidates.update(name for name, _ in netlist.loads.get(net, []))

    while candidates:
        name = candidates.pop()
        instance = netlist.instances[name]
        if FLOP.match(instance["cell"]):
            continue
        driven = [pin for pin in instance["pins"] if pin in netlist.outputs[instance["cell"]]]
        if len(driven) != 1 or instance["pins"][driven[0]] in values:
            continue
        function = netlist.functions.get((instance["cell"], driven[0]))
        if function is None:
            continue
        inputs = netlist.inputs(name)
        if any(net not in values for net in inputs.values()):
            continue
        result = tuple(evaluate(function, {pin: values[net][state] for pin, net in inputs.items()})
                       for state in (0, 1))
        net = instance["pins"][driven[0]]
        values[net] = result
        candidates.update(load for load, _ in netlist.loads.get(net, []))

    return {net: run for net, (held, run) in values.items() if held != run}


def port_flops(netlist, port):
    """Flops in the fan-in of a port, through combinational cells."""
    flops = []
    seen = set()
    pending = [port]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name, _ = netlist.driver(net)
        if name is None:
            continue
        cell = netlist.instances[name]["cell"]
        if FLOP.match(cell):
            flops.append(name)
        elif not cell.startswith("sg13g2_tie"):
            pending.extend(netlist.inputs(name).values())
    return flops


def reset_terms(netlist, flop, resets):
    """Gate inputs in the D cone of a flop that carry the reset."""
    terms = []
    seen = set()
    pending = [netlist.instances[flop]["pins"]["D"]]
    while pending:
        net = pending.pop()
        if net in seen or net in resets:
            continue
        seen.add(net)
        name, _ = netlist.driver(net)
        if name is None or FLOP.match(netlist.instances[name]["cell"]):
            continue
        for pin, source in netlist.inputs(name).items():
            if source in resets:
                terms.append((name, pin, resets[source]))
            else:
                pending.append(source)
    return terms


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def reconnect(text, instance, pin, net):
    start, end = instance["start"], instance["end"]
    statement = text[start:end]
    edited, count = re.subn(r"\.%s\s*\(\s*(?:\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)" % pin,
                            lambda match: f".{pin}({net})", statement, count=1)
    if count != 1:
        fail(f"pin {pin} not found in its instance")
    return text[:start] + edited + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Plant one reset fault in a netlist copy")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", required=True, help="control output, e.g. s_axi_rvalid or xe_out[32]")
    parser.add_argument("--fault", choices=("reset", "undriven"), required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty files")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"missing {arguments.netlist}")
    with open(arguments.netlist) as source:
        text = source.read()
    netlist = Netlist(text, *read_liberty(arguments.liberty))
    port = arguments.port
    edits = []

    if arguments.fault == "undriven":
        name, pin = netlist.driver(port)
        if name is None:
            fail(f"nothing drives {port}")
        open_net = "planted_open_" + re.sub(r"\W", "_", port)
        edits.append((name, pin, open_net))
        print(f"{port}: driver {name} ({netlist.instances[name]['cell']}) {pin} moved to "
              f"the undriven net {open_net}")

    else:
        resets = reset_nets(netlist, ("rst_n", "aresetn"), {"test_mode": 0, "scan_en": 0})
        flops = [flop for flop in port_flops(netlist, port) if not re.search(r"u_\w+_reset\.", flop)]
        if not flops:
            fail(f"no flop behind {port}")
        for flop in flops:
            terms = reset_terms(netlist, flop, resets)
            if not terms:
                fail(f"no reset term in the D cone of {flop}")
            for name, pin, level in terms:
                constant = f"1'b{level}"
                edits.append((name, pin, constant))
                print(f"{port}: flop {flop}, reset input {name} ({netlist.instances[name]['cell']}) "
                      f"{pin} tied to {constant}")

    # Later statements first, so that earlier offsets stay valid
    for name, pin, net in sorted(edits, key=lambda edit: -netlist.instances[edit[0]]["start"]):
        text = reconnect(text, netlist.instances[name], pin, net)
    if arguments.fault == "undriven":
        header_end = text.index(";") + 1
        text = text[:header_end] + f"\n wire {edits[0][2]};" + text[header_end:]

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"wrote {arguments.output}, {len(edits)} connection(s) changed")


if __name__ == "__main__":
    main()

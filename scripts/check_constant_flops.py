#!/usr/bin/env python3
# ==============================================================================
# check_constant_flops.py : no register of a netlist loads a constant
# ==============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"\b(sg13g2_s?dfrbp\w*)\s+(\S+)\s*\((.*?)\);", re.S)
TIE = re.compile(r"\bsg13g2_tie(hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\s*\(\s*([^)\s]+)\s*\)\s*\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL constant flops: cannot read {args.netlist}: {error}")
        return 1

    ties = {net: level for level, net in TIE.findall(text)}
    flops = FLOP.findall(text)
    if not flops:
        print(f"FAIL constant flops: no register found in {args.netlist}")
        return 1

    constant = []
    for cell, name, body in flops:
        pins = dict(PIN.findall(body))
        data = pins.get("D")
        if data is None:
            print(f"FAIL constant flops: register {name} ({cell}) has no D pin")
            return 1
        if data in ties or re.fullmatch(r"1'b[01]", data):
            constant.append((name, data, ties.get(data, data)))

    for name, net, level in constant:
        print(f"  {name}: D on {net} ({level})")
    if constant:
        print(f"FAIL constant flops: {len(constant)} of {len(flops)} registers load a constant")
        return 1
    print(f"PASS constant flops: none of {len(flops)} registers loads a constant ({len(ties)} tie nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

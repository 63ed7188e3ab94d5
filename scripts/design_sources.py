#!/usr/bin/env python3
# ==============================================================================
# design_sources.py : source list of a design file, kit models included
# ==============================================================================

import argparse
import json
import os
import sys

# Behavioural cores that the kit's macro models instantiate
MACRO_CORES = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
}

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file, such as design.json")
parser.add_argument("--rtl-dir", help="folder that stands in for rtl/")
parser.add_argument("--rtl", action="store_true", help="the RTL files")
parser.add_argument("--macros", action="store_true", help="the macros' kit models")
parser.add_argument("--cells", action="store_true", help="the standard cells' kit models")
parser.add_argument("--macro-names", action="store_true", help="the macros' names")
arguments = parser.parse_args()

try:
    with open(arguments.design) as handle:
        design = json.load(handle)
    files = design["files"]
    macros = design["macros"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"design_sources.py: cannot read {arguments.design}: {error}")

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
lines = []

if arguments.rtl:
    for name in files:
        if arguments.rtl_dir and name.startswith("rtl/"):
            name = os.path.join(arguments.rtl_dir, name[len("rtl/"):])
        lines.append(name)

if arguments.cells:
    lines.append(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"))
    lines.append(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"))

if arguments.macros:
    for macro in macros:
        if macro not in MACRO_CORES:
            sys.exit(f"design_sources.py: no behavioural core known for {macro}")
        lines.append(os.path.join(kit, "sg13g2_sram", "verilog", macro + ".v"))
        lines.append(os.path.join(kit, "sg13g2_sram", "verilog", MACRO_CORES[macro]))

if arguments.macro_names:
    lines.extend(macros)

missing = [line for line in lines if line.endswith((".v", ".sv")) and not os.path.isfile(line)]
if missing:
    sys.exit("design_sources.py: missing " + " ".join(missing))
print("\n".join(lines))

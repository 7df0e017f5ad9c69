#!/usr/bin/env python3
# =============================================================================
# sram_views.py
# Run-time LEF and Liberty copies of the SRAM macro
# =============================================================================

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIBERTY = MACRO + "_TT_1p8V_25C.lib"

# The characterised limit on these buses (0.04 ns) is below what any cell
# reaches, so repair_design stops on it. The flow's copy holds them to 0.25 ns
# instead, which keeps their edges sharp; sign-off holds them to the SDC's
# design limit.
LIMITED_BUSES = ("addr0", "wmask0", "addr1")
FLOW_TRANSITION = 0.25

# The macro LEF carries no antenna data, so the router cannot protect its
# inputs. Every input pin gets a gate area, as a standard cell input would.
GATE_AREA = 0.06


def relax_transition(text):
    output, bus, depth, bus_depth = [], None, 0, 0
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*bus\s*\((\w+)\)", line)
        if opened:
            bus, bus_depth = opened.group(1), depth
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            line = re.sub(r"0\.04", str(FLOW_TRANSITION), line)
        depth += line.count("{") - line.count("}")
        if bus and depth <= bus_depth:
            bus = None
        output.append(line)
    return "".join(output)


def add_antenna(text):
    def pin(match):
        body = match.group(0)
        if "DIRECTION INPUT" not in body or "ANTENNAGATEAREA" in body:
            return body
        return body.replace("DIRECTION INPUT ;", f"DIRECTION INPUT ;\n      ANTENNAGATEAREA {GATE_AREA} ;", 1)

    return re.sub(r"PIN (\S+)\n.*?END \1\n", pin, text, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(root, "lib", LIBERTY)) as source:
        liberty = source.read()
    trimmed = relax_transition(liberty)
    before = len(re.findall(r"max_transition\s*:\s*0\.04\s*;", liberty))
    after = len(re.findall(r"max_transition\s*:\s*0\.04\s*;", trimmed))
    if before != len(LIMITED_BUSES) or after:
        sys.exit(f"sram_views: {before} limits of 0.04 ns found, {after} left, expected {len(LIMITED_BUSES)} and 0")
    with open(os.path.join(args.out, LIBERTY), "w") as target:
        target.write(trimmed)

    with open(os.path.join(root, "lef", MACRO + ".lef")) as source:
        lef = source.read()
    protected = add_antenna(lef)
    inputs = len(re.findall(r"DIRECTION INPUT", lef))
    if protected.count("ANTENNAGATEAREA") != inputs or inputs == 0:
        sys.exit(f"sram_views: {inputs} input pins, {protected.count('ANTENNAGATEAREA')} with a gate area")
    with open(os.path.join(args.out, MACRO + ".lef"), "w") as target:
        target.write(protected)


if __name__ == "__main__":
    main()

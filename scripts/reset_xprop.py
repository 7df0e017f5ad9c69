#!/usr/bin/env python3
# =============================================================================
# reset_xprop.py
# Four-state reset simulation of the RTL
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "cases" / "reset_xprop_tb.sv"
STEP_SECONDS = 300
FIGURE = re.compile(r"^reset_xprop: outputs (\d+) samples (\d+) unknown (\d+) errors (\d+)$", re.M)


def fail(message):
    print(f"reset_xprop: FAIL {message}")
    sys.exit(1)


def run(name, command, work):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=STEP_SECONDS, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{name}: {error}")
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(" ".join(command) + "\n" + output)
    if result.returncode != 0:
        tail = output.strip().splitlines()[-3:]
        fail(f"{name} exited with {result.returncode}: {' | '.join(tail)}")
    return output


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the molfetta_tdi RTL")
    parser.add_argument("--rtl", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the design file of the same name")
    parser.add_argument("--work", default=str(ROOT / "build" / "reset_xprop"))
    arguments = parser.parse_args()
    started = time.monotonic()

    # Sources
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for replacement in map(Path, arguments.rtl):
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if len(matches) != 1 or not replacement.is_file():
            fail(f"--rtl {replacement} names no design file")
        files[matches[0]] = replacement.resolve()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    libs = Path(kit) / "sky130A" / "libs.ref"
    cells = libs / "sky130_fd_sc_hd" / "verilog"
    macro_models = [libs / "sky130_sram_macros" / "verilog" / f"{name}.v" for name in design["macros"]]
    needed = files + macro_models + [BENCH, cells / "primitives.v", cells / "sky130_fd_sc_hd.v",
                                     cells / "sky130_fd_sc_hd__blackbox.v"]
    for path in needed:
        if not path.is_file():
            fail(f"missing file {path}")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Elaboration
    # Icarus cannot parse this RTL (named struct patterns, variable indices
    # into packed arrays), so yosys-slang elaborates it to plain Verilog.
    # Its muxes pass X where the RTL's if statements would pick a branch,
    # which can only add unknowns.
    elaborated = work / "rtl.v"
    elaborated.unlink(missing_ok=True)
    script = work / "elaborate.ys"
    lines = [f"read_verilog -lib {cells / 'sky130_fd_sc_hd__blackbox.v'}"]
    lines += [f"read_verilog -lib {model}" for model in macro_models]
    lines += [f"read_slang --top {design['top']} --ignore-assertions " + " ".join(str(path) for path in files),
              f"hierarchy -top {design['top']}",
              "proc",
              "bwmuxmap",
              "opt_clean",
              f"write_verilog -noattr {elaborated}"]
    script.write_text("\n".join(lines) + "\n")
    run("elaborate", ["yosys", "-q", "-s", str(script)], work)
    if not elaborated.is_file():
        fail("yosys wrote no netlist")
    if re.search(r"^\s*initial\b", elaborated.read_text(), re.M):
        fail("the RTL gives registers power-up values, which would hide a missing reset")

    # Icarus needs the model's memory declared before its first use, so a
    # copy with that line moved ahead of the first always block is compiled.
    models = []
    for model in macro_models:
        text = model.read_text()
        declaration = re.findall(r"^[ \t]*reg\b[^;\n]*\bmem\s*\[[^;\n]*;[ \t]*\n", text, re.M)
        first_always = text.find("always")
        if len(declaration) != 1 or first_always < 0:
            fail(f"{model.name}: memory declaration not found")
        text = text.replace(declaration[0], "", 1)
        first_always = text.find("always")
        line_start = text.rfind("\n", 0, first_always) + 1
        text = text[:line_start] + declaration[0] + text[line_start:]
        copy = work / model.name
        copy.write_text(f"// Reordered from {model}\n" + text)
        models.append(copy)

    # Simulation
    binary = work / "reset_xprop.vvp"
    binary.unlink(missing_ok=True)
    run("compile", ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_xprop_tb",
                    "-o", str(binary), str(BENCH), str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v")] +
        [str(path) for path in models] + [str(elaborated)], work)
    output = run("simulate", ["vvp", "-n", str(binary)], work)

    for line in output.splitlines():
        if line.startswith("reset_xprop:"):
            print(line)
    figures = FIGURE.findall(output)
    if len(figures) != 1:
        fail("the bench gave no result line")
    outputs, samples, unknown, errors = map(int, figures[0])
    print(f"reset_xprop: {time.monotonic() - started:.0f} s")
    if samples == 0 or unknown or errors:
        fail(f"{unknown} unknown samples and {errors} errors")


if __name__ == "__main__":
    main()

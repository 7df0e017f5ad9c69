#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# =============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CHAINS = 8
EXTRA_BITS = 64
SIM_SECONDS = 600

PREFIX = "sky130_fd_sc_hd__"
BUFFERS = re.compile(r"(buf|clkbuf|bufbuf|dlygate4sd[123]|dlymetal6s[246]s|clkdlybuf4s(15|18|25|50)|lpflow_clkbufkapwr)_\d+$")
INVERTERS = re.compile(r"(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>\S)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# =============================================================================
# Verilog reading
# =============================================================================

def tokens(text, origin):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{origin}:{line}: unexpected '{match.group()}'")
        found.append((kind, match.group(kind)))
    return found


class Reader:
    def __init__(self, text, origin):
        self.items = tokens(text, origin)
        self.at = 0
        self.origin = origin

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, value=None):
        if self.at >= len(self.items):
            raise NetlistError(f"{self.origin}: unexpected end of file")
        item = self.items[self.at]
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.origin}: expected '{value}', found '{item[1]}' (token {self.at})")
        self.at += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def name(self):
        kind, value = self.take()
        if kind == "escaped":
            return "\\" + value
        if kind != "name":
            raise NetlistError(f"{self.origin}: expected a name, found '{value}'")
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low


def expand_constant(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def expression(reader, widths):
    # Bits of a connection, most significant first
    kind, value = reader.peek()
    if value == ")":
        return []
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += expression(reader, widths)
            if reader.take()[1] == "}":
                return bits
    if kind == "constant":
        reader.take()
        return expand_constant(value)
    name = reader.name()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = int(reader.take()[1])
        if reader.peek()[1] == ":":
            reader.take(":")
            low = int(reader.take()[1])
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    reader = Reader(Path(path).read_text(), path)
    modules = []
    while reader.peek()[0] is not None:
        reader.take("module")
        top = reader.name()
        reader.skip_to(";")
        ports = {}
        widths = {}
        instances = []
        assigns = []
        while True:
            kind, value = reader.peek()
            if value == "endmodule":
                reader.take()
                break
            if value in ("input", "output", "inout", "wire"):
                reader.take()
                span = reader.range()
                while True:
                    name = reader.name()
                    widths[name] = span
                    if value != "wire":
                        ports[name] = value
                    if reader.take()[1] == ";":
                        break
                continue
            if value == "assign":
                reader.take()
                left = expression(reader, widths)
                reader.take("=")
                right = expression(reader, widths)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                assigns += zip(left, right)
                continue
            cell = reader.name()
            if reader.peek()[1] == "#":
                raise NetlistError(f"{path}: parameters on instance of {cell}")
            instance = reader.name()
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.name()
                reader.take("(")
                pins[pin] = expression(reader, widths)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            instances.append((cell, instance, pins))

        # Verilog gives nets and instances one name space, and Icarus refuses a clash
        clashes = sorted(set(widths) & {instance for _, instance, _ in instances})
        if clashes:
            raise NetlistError(f"{len(clashes)} names are both a net and an instance, e.g. {clashes[0]}")
        modules.append((top, ports, widths, instances, assigns))
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
    return modules[0]


def cell_outputs(paths):
    # Output pins of every cell model, from the first definition of each
    outputs = {}
    header = re.compile(r"^\s*module\s+(\S+)\s*\(", re.M)
    for path in paths:
        text = Path(path).read_text()
        for match in header.finditer(text):
            start, name = match.start(), match.group(1)
            if name in outputs:
                continue
            end = text.find("endmodule", start)
            body = text[start:end]
            declared = re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M)
            outputs[name] = {pin.strip() for group in declared for pin in group.split(",")}
    return outputs


# =============================================================================
# Chain tracing
# =============================================================================

class Nets:
    def __init__(self):
        self.parent = {}

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def trace_chains(netlist, outputs):
    _, ports, widths, instances, assigns = netlist
    for bus in ("scan_in", "scan_out"):
        span = widths.get(bus)
        if bus not in ports or span is None or abs(span[0] - span[1]) + 1 != CHAINS:
            raise NetlistError(f"port {bus} is not {CHAINS} bits wide")

    nets = Nets()
    for left, right in assigns:
        nets.join(left, right)

    drivers = {}

    def drive(net, source):
        net = nets.root(net)
        if net in drivers:
            raise NetlistError(f"net {net} has two drivers: {drivers[net][1]} and {source[1]}")
        drivers[net] = source

    for name, direction in ports.items():
        if direction == "input":
            for bit in expression(Reader(name, "port"), widths):
                drive(bit, ("port", bit, None))
    by_name = {}
    for cell, instance, pins in instances:
        if cell not in outputs:
            raise NetlistError(f"no model of cell {cell} (instance {instance})")
        by_name[instance] = (cell, pins)
        for pin, bits in pins.items():
            if pin in outputs[cell]:
                for bit in bits:
                    if not bit.startswith("1'b"):
                        drive(bit, ("cell", instance, pin))

    scan_flops = {instance for cell, instance, pins in instances if "SCD" in pins}
    chains = []
    placed = {}
    for chain in range(CHAINS):
        net = nets.root(f"scan_out[{chain}]")
        members = []
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"chain {chain} loops at net {net}")
            visited.add(net)
            source = drivers.get(net)
            if source is None:
                raise NetlistError(f"chain {chain} broken: net {net} has no driver")
            kind, instance, pin = source
            if kind == "port":
                if instance != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain} broken: it starts at input {instance}")
                break
            cell, pins = by_name[instance]
            base = cell[len(PREFIX):] if cell.startswith(PREFIX) else cell
            if BUFFERS.match(base) or INVERTERS.match(base):
                inversions += 1 if INVERTERS.match(base) else 0
                following = pins.get("A", [])
            elif "SCD" in pins and pin in ("Q", "Q_N"):
                if instance in placed:
                    raise NetlistError(f"flop {instance} lies on chains {placed[instance]} and {chain}")
                placed[instance] = chain
                inversions += 1 if pin == "Q_N" else 0
                members.insert(0, (instance, "CLK_N" in pins))
                following = pins["SCD"]
            else:
                raise NetlistError(f"chain {chain} broken: net {net} is driven by {cell} {instance}")
            if len(following) != 1:
                raise NetlistError(f"chain {chain} broken: {instance} input is not connected")
            net = nets.root(following[0])
        if not members:
            raise NetlistError(f"chain {chain} holds no flop")
        chains.append((members, inversions % 2))

    stray = sorted(scan_flops - set(placed))
    if stray:
        shown = ", ".join(stray[:5])
        raise NetlistError(f"{len(stray)} scan flops lie on no chain: {shown}")
    return chains


def latency(members):
    # In half cycles from the drive after a rising edge; a falling-edge flop
    # takes its bit half a cycle later than a rising one would.
    moment = 0
    for _, falling in members:
        moment += 1
        if (moment % 2 == 1) != falling:
            moment += 1
    return moment // 2


# =============================================================================
# Simulation
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a molfetta_tdi netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_shift"))
    arguments = parser.parse_args()
    started = time.monotonic()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    cell_dir = Path(kit) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    models = [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v"]
    bench = CASES / "scan_shift_tb.v"
    stub = CASES / "sram_shift_stub.v"
    for path in models + [bench, stub, Path(arguments.netlist)]:
        if not path.is_file():
            fail(f"missing file {path}")

    # Chains
    try:
        outputs = cell_outputs([models[1], stub])
        netlist = read_netlist(arguments.netlist)
        chains = trace_chains(netlist, outputs)
    except (NetlistError, ValueError, IndexError) as error:
        fail(f"netlist: {error}")

    lengths = [latency(members) for members, _ in chains]
    patterns = []
    for chain, length in enumerate(lengths):
        generator = random.Random(chain + 1)
        count = length + EXTRA_BITS
        patterns.append([index % 2 if index < 32 else generator.getrandbits(1) for index in range(count)])
    cycles = max(length + len(pattern) for length, pattern in zip(lengths, patterns)) + 1

    # Stimulus
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < len(patterns[chain]) else 0 for chain in range(CHAINS)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    response.unlink(missing_ok=True)

    # Icarus run
    binary = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", f"-Pscan_shift_tb.CYCLES={cycles}",
                       "-s", "scan_shift_tb", "-o", str(binary), str(bench)] + [str(path) for path in models] + \
                      [str(stub), str(arguments.netlist)]
    run_command = ["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+response={response}"]
    for name, command in (("compile", compile_command), ("run", run_command)):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=SIM_SECONDS)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{name}: {error}")
        (work / f"{name}.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
        if result.returncode != 0:
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            fail(f"{name} exited with {result.returncode}: {' | '.join(tail)}")

    # Comparison
    lines = response.read_text().split() if response.is_file() else []
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        fail(f"response holds {len(lines)} of {cycles} cycles")
    total = 0
    for chain, ((members, inverted), length, pattern) in enumerate(zip(chains, lengths, patterns)):
        mismatches = 0
        first = None
        for index, bit in enumerate(pattern):
            seen = lines[length + index][CHAINS - 1 - chain]
            if seen != str(bit ^ inverted):
                mismatches += 1
                first = first if first is not None else length + index
        total += mismatches
        where = f" first at cycle {first}" if first is not None else ""
        print(f"scan_shift: chain {chain} flops {len(members)} shift {length} mismatches {mismatches}{where}")

    flops = sum(len(members) for members, _ in chains)
    print(f"scan_shift: chains {len(chains)} flops {flops} mismatches {total}")
    print(f"scan_shift: {cycles} cycles in {time.monotonic() - started:.0f} s")
    if total:
        fail(f"{total} scan_out bits differ from the shifted pattern")


if __name__ == "__main__":
    main()

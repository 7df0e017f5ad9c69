#!/usr/bin/env python3
# =============================================================================
# rc_fit.py
# Wire RC fitted to the kit's extraction, per corner
# =============================================================================

import argparse
import heapq
import os
import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIAS = ["mcon", "via", "via2", "via3", "via4"]
DIRECTIONS = ["horizontal", "vertical"]

# Platform model (setRC.tcl of the sky130hd platform), kOhm and pF per um
PLATFORM_LAYERS = {
    "li1":  (7.176e-02, 1.499e-04),
    "met1": (8.929e-04, 1.72375e-04),
    "met2": (8.929e-04, 1.36233e-04),
    "met3": (1.567e-04, 2.14962e-04),
    "met4": (1.567e-04, 1.48128e-04),
    "met5": (1.781e-05, 1.54087e-04),
}
PLATFORM_VIAS = {"mcon": 9.249146e-3, "via": 4.5e-3, "via2": 3.368786e-3,
                 "via3": 0.376635e-3, "via4": 0.00580e-3}
PLATFORM_SIGNAL = PLATFORM_LAYERS["met1"]
PLATFORM_CLOCK = PLATFORM_LAYERS["met3"]

# Layers whose values come from the clock nets alone
CLOCK_LAYERS = ["met3", "met4"]

# Layers with less than this share of the wire are not fitted
MIN_SHARE = 0.002

UNITS = {"OHM": 1e-3, "KOHM": 1.0, "PF": 1.0, "FF": 1e-3}


# =============================================================================
# SPEF
# =============================================================================

def clean(name):
    return name.replace("\\", "")


def parse_spef(path):
    """Per net: total C (pF), total R and R from the driver to each load (kOhm)."""
    names = {}
    nets = {}
    r_scale = 1.0
    c_scale = 1.0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                r_scale = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*C_UNIT"):
                c_scale = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = clean(names.get(fields[1], fields[1]))
                current = {"c": float(fields[2]) * c_scale, "driver": None,
                           "loads": [], "edges": []}
                nets[net] = current
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "conn":
                fields = line.split()
                if len(fields) < 3:
                    continue
                node = node_name(fields[1], names)
                kind, direction = fields[0], fields[2]
                drives = (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")
                if drives and current["driver"] is None:
                    current["driver"] = node
                else:
                    current["loads"].append(node)
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    current["edges"].append((node_name(fields[1], names),
                                             node_name(fields[2], names),
                                             float(fields[3]) * r_scale))
    return {net: summarize(data) for net, data in nets.items()}


def node_name(token, names):
    if token.startswith("*"):
        head, _, tail = token.partition(":")
        head = names.get(head, head)
        token = head + (":" + tail if tail else "")
    return clean(token)


def summarize(data):
    adjacency = {}
    total = 0.0
    for start, end, ohms in data["edges"]:
        total += ohms
        adjacency.setdefault(start, []).append((end, ohms))
        adjacency.setdefault(end, []).append((start, ohms))
    paths = {}
    if data["driver"] is not None and data["driver"] in adjacency:
        distance = {data["driver"]: 0.0}
        queue = [(0.0, data["driver"])]
        while queue:
            here, node = heapq.heappop(queue)
            if here > distance.get(node, float("inf")):
                continue
            for neighbour, ohms in adjacency[node]:
                there = here + ohms
                if there < distance.get(neighbour, float("inf")):
                    distance[neighbour] = there
                    heapq.heappush(queue, (there, neighbour))
        paths = {load: distance[load] for load in data["loads"] if load in distance}
    return {"c": data["c"], "r": total, "paths": paths, "loads": frozenset(data["loads"])}


# =============================================================================
# Fitting
# =============================================================================

def nonnegative_fit(matrix, target, columns):
    """Least squares with columns that fit negative dropped one by one."""
    active = list(range(len(columns)))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution >= 0).all():
            values = numpy.zeros(len(columns))
            values[active] = solution
            return values
        del active[int(numpy.argmin(solution))]


def agreement(predicted, target):
    ratio = predicted.sum() / target.sum()
    correlation = numpy.corrcoef(predicted, target)[0, 1]
    relative = numpy.abs(predicted - target) / numpy.maximum(target, 1e-12)
    return ratio, correlation, float(numpy.median(relative))


def matched_nets(extracted, probes, nets=None):
    """Nets whose pins are the same in the extraction and in every probe."""
    chosen = []
    for net, data in extracted.items():
        if nets is not None and net not in nets:
            continue
        if not data["paths"]:
            continue
        if all(net in probe and probe[net]["loads"] == data["loads"] and probe[net]["paths"]
               for probe in probes.values()):
            chosen.append(net)
    return chosen


def capacitance_rows(extracted, probes, names, nets):
    matrix = numpy.array([[probes[name][net]["c"] for name in names] for net in nets])
    target = numpy.array([extracted[net]["c"] for net in nets])
    return matrix, target


def resistance_rows(extracted, probes, names, nets):
    rows = []
    target = []
    for net in nets:
        for load, ohms in extracted[net]["paths"].items():
            if all(load in probes[name][net]["paths"] for name in names):
                rows.append([probes[name][net]["paths"][load] for name in names])
                target.append(ohms)
    return numpy.array(rows), numpy.array(target)


def report(label, predicted, target, unit):
    ratio, correlation, median = agreement(predicted, target)
    print(f"  {label:<26} sum ratio {ratio:6.3f}  correlation {correlation:6.3f}  "
          f"median error {100 * median:5.1f} %  ({len(target)} {unit})")


def fit_layers(extracted, probes, nets, label):
    lengths, c_target = capacitance_rows(extracted, probes, LAYERS, nets)
    used = lengths.sum(axis=0) / lengths.sum() >= MIN_SHARE
    layers = [layer for layer, keep in zip(LAYERS, used) if keep]

    c_values = nonnegative_fit(lengths[:, used], c_target, layers)
    platform_c = lengths @ numpy.array([PLATFORM_LAYERS[layer][1] for layer in LAYERS])
    print(f"{label}: wire share " + ", ".join(
        f"{layer} {100 * share:.1f} %" for layer, share in zip(LAYERS, lengths.sum(axis=0) / lengths.sum())))
    report("C, platform", platform_c, c_target, "nets")
    report("C, fitted", lengths[:, used] @ c_values, c_target, "nets")

    names = LAYERS + VIAS
    rows, r_target = resistance_rows(extracted, probes, names, nets)
    keep = list(numpy.flatnonzero(used)) + list(range(len(LAYERS), len(names)))
    columns = [names[index] for index in keep]
    r_values = nonnegative_fit(rows[:, keep], r_target, columns)
    platform = numpy.array([PLATFORM_LAYERS[name][0] if name in PLATFORM_LAYERS else PLATFORM_VIAS[name]
                            for name in names])
    report("R driver-load, platform", rows @ platform, r_target, "paths")
    report("R driver-load, fitted", rows[:, keep] @ r_values, r_target, "paths")

    fitted = {}
    for layer, c in zip(layers, c_values):
        fitted[layer] = {"c": c}
    for name, r in zip(columns, r_values):
        fitted.setdefault(name, {})["r"] = r
    return fitted


def fit_directions(extracted, probes, nets, label, platform):
    lengths, c_target = capacitance_rows(extracted, probes, DIRECTIONS, nets)
    c_values = nonnegative_fit(lengths, c_target, DIRECTIONS)
    rows, r_target = resistance_rows(extracted, probes, DIRECTIONS, nets)
    r_values = nonnegative_fit(rows, r_target, DIRECTIONS)
    print(f"{label}:")
    report("C, platform", lengths.sum(axis=1) * platform[1], c_target, "nets")
    report("C, fitted", lengths @ c_values, c_target, "nets")
    report("R driver-load, platform", rows.sum(axis=1) * platform[0], r_target, "paths")
    report("R driver-load, fitted", rows @ r_values, r_target, "paths")
    return {direction: {"r": r, "c": c} for direction, r, c in zip(DIRECTIONS, r_values, c_values)}


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=["global_route", "placement"], required=True)
    parser.add_argument("--probes", required=True, help="folder that rc_fit.tcl wrote")
    parser.add_argument("--slow", required=True, help="SPEF of the max rules")
    parser.add_argument("--fast", required=True, help="SPEF of the min rules")
    arguments = parser.parse_args()

    names = LAYERS + VIAS if arguments.stage == "global_route" else DIRECTIONS
    probes = {}
    for name in names:
        path = os.path.join(arguments.probes, f"{name}_slow.spef")
        if not os.path.exists(path):
            sys.exit(f"rc_fit: no probe {path}")
        probes[name] = parse_spef(path)
    with open(os.path.join(arguments.probes, "clock_nets.txt")) as listing:
        clock_nets = {clean(line.strip()) for line in listing if line.strip()}
    if not clock_nets:
        sys.exit("rc_fit: no clock nets listed")

    for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
        extracted = parse_spef(path)
        nets = matched_nets(extracted, probes)
        if len(nets) < 0.5 * len(extracted):
            sys.exit(f"rc_fit: only {len(nets)} of {len(extracted)} nets match the probes")
        clock = [net for net in nets if net in clock_nets]
        signal = [net for net in nets if net not in clock_nets]
        print(f"== {corner}: {len(nets)} nets matched of {len(extracted)}, {len(clock)} clock")

        if arguments.stage == "global_route":
            fits = {}
            for group, label in ((nets, "all"), (signal, "signal"), (clock, "clock")):
                fits[label] = fit_layers(extracted, probes, group, f"{corner}, {label} nets")
                for name in LAYERS + VIAS:
                    values = fits[label].get(name, {})
                    if values:
                        print(f"    {corner:<5} {name:<5} " + "  ".join(
                            f"{key} {value:.4e}" for key, value in sorted(values.items())))

            # set_layer_rc cannot tell clock nets from signal nets, and the
            # fit over all nets made the estimated clock tree up to 0.3 ns
            # late (run 21), so met3 and met4, where the tree's long nets
            # run, take the clock nets' values
            print(f"model {corner}")
            for name in LAYERS:
                source = "clock" if name in CLOCK_LAYERS else "all"
                if "c" in fits[source].get(name, {}):
                    values = fits[source][name]
                    print(f"    {name:<5} {{{values['r']:.3e} {values['c']:.3e}}}  from {source} nets")
            print("    " + "  ".join(f"{name} {fits['all'][name]['r']:.3e}"
                                     for name in VIAS if fits["all"].get(name, {}).get("r", 0) > 1e-6))

            # The placement estimate of the clock takes the routed layers
            # (met3 horizontal, met4 vertical): the per-net fit of its Steiner
            # wire made the estimated tree 0.2 to 0.35 ns late (run 21)
            horizontal, vertical = fits["clock"]["met3"], fits["clock"]["met4"]
            print(f"    clock {{{horizontal['r']:.3e} {horizontal['c']:.3e} "
                  f"{vertical['r']:.3e} {vertical['c']:.3e}}}  placement, from met3 and met4")
        else:
            for group, label, platform in ((signal, "signal", PLATFORM_SIGNAL),
                                           (clock, "clock", PLATFORM_CLOCK)):
                fitted = fit_directions(extracted, probes, group, f"{corner}, {label} nets", platform)
                for direction, values in fitted.items():
                    print(f"    {corner:<5} {label:<6} {direction:<10} "
                          f"r {values['r']:.4e}  c {values['c']:.4e}")
                if label == "signal":
                    print(f"model {corner}\n    signal {{{fitted['horizontal']['r']:.3e} {fitted['horizontal']['c']:.3e} "
                          f"{fitted['vertical']['r']:.3e} {fitted['vertical']['c']:.3e}}}")


if __name__ == "__main__":
    main()

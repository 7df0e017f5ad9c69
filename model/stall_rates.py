#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stall_rates.py
# Reader and input stall study on the reference model
# -----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tdi_model as m

# -----------------------------------------------------------------------------
# Workload
# -----------------------------------------------------------------------------

ROW_COUNTS      = (8, 9, 10, 11, 12, 16, 24, 32, 64, 96, 120, 121, 122, 123)
UNITS           = (1, 4)
LAGS            = (1, 2, 3, 4)
SUBSLICES       = 32
SUBSLICE_CELLS  = 64
FRAMES          = 16
INTERVAL_CELLS  = 2048
BLOCK_COLS      = 16
IDLE_PROB       = 0.5
SEED            = 1
PHASE_SUBSLICES = (1, 2, 3, 4)
PHASE_INTERVALS = 8

PIPE_MODES = {
    "block1": (m.MODE_BLOCK, m.MODE_OFF),
    "block2": (m.MODE_BLOCK, m.MODE_BLOCK),
    "conv1":  (m.MODE_CONV, m.MODE_OFF),
    "conv2":  (m.MODE_CONV, m.MODE_CONV),
    "mixed":  (m.MODE_CONV, m.MODE_BLOCK),
}


# Gap patterns of period 1 to 4 that do not repeat a shorter one. A 1 puts
# an idle cycle ahead of the cell.
def periodic_patterns():
    patterns = []
    for period in range(1, 5):
        for value in range(1 << period):
            pattern = format(value, f"0{period}b")
            if not any(period % part == 0 and pattern == pattern[:part] * (period // part)
                       for part in range(1, period)) and pattern != "0":
                patterns.append(pattern)
    return patterns


PHASE_GAPS = ["gapless", "random"] + periodic_patterns()


def split_for(modes):
    return 256 if modes[1] != m.MODE_OFF else 512


def fits(modes, rows, unit, cols=BLOCK_COLS):
    split = split_for(modes)
    lengths = (split, m.BANK_WORDS - split)
    for pipe, mode in enumerate(modes):
        if mode == m.MODE_BLOCK and not m.block_fits(rows, cols, lengths[pipe]):
            return False
        if mode == m.MODE_CONV and not m.conv_fits(rows, unit, lengths[pipe]):
            return False
    return True


def configure(model, modes, rows, cols, unit, lag, split):
    writes = [(m.SPLIT, split), (m.MERGE_LAG, lag)]
    for pipe, mode in enumerate(modes):
        if mode != m.MODE_OFF:
            writes += [(m.rows_reg(pipe), rows[pipe]), (m.cols_reg(pipe), cols[pipe]),
                       (m.unit_reg(pipe), unit), (m.mode_reg(pipe), mode)]
    for address, value in writes:
        if model.apb_write(address, value):
            raise RuntimeError(f"register write refused: 0x{address:03x} = {value}")


def commit(model, entries, flags):
    for index, entry in enumerate(entries):
        if model.apb_write(m.SCHED0 + 4 * index, entry):
            raise RuntimeError("schedule write refused")
    if model.apb_write(m.FRAME_CTRL, flags) or model.apb_write(m.COMMIT, 1):
        raise RuntimeError("frame control write refused")


def idle_source(rng, probability):
    if probability == 0:
        return None

    def idle_cycles():
        count = 0
        while rng.random() < probability:
            count += 1
        return count
    return idle_cycles


# Subslice lengths are drawn once, from half to one and a half times the
# mean, so that subslice boundaries meet every commutator position.
def layout(subslice, two_pipes):
    rng = random.Random(SEED + 1)
    lengths = [rng.randint(max(1, subslice // 2), subslice + subslice // 2)
               for _ in range(SUBSLICES)]
    total = sum(lengths)
    if not two_pipes:
        return [m.sched_entry(0, total, 0)], total
    entries = []
    start = 0
    for index, length in enumerate(lengths):
        entries.append(m.sched_entry(start, length, index & 1))
        start += length
    return entries, total


def frame_cells(count):
    return [(0, 0, 0, k == 0, k == 0) for k in range(count)]


# -----------------------------------------------------------------------------
# Reader stall runs
# -----------------------------------------------------------------------------

# Frames of SUBSLICES subslices. With two pipes the subslices alternate
# between them. A convolutional pipe flags a block start every flag_every
# frames, a block pipe at the first frame only, so that its blocks run on.
def reader_case(case):
    kind, rows, unit, lag, idle_prob, subslice, flag_every = case
    modes = PIPE_MODES[kind]
    model = m.MolfettaTdi(keep_data=False, check_capacity=False)
    configure(model, modes, (rows, rows), (BLOCK_COLS, BLOCK_COLS), unit, lag, split_for(modes))

    entries, total = layout(subslice, modes[1] != m.MODE_OFF)
    rng = random.Random(SEED)
    idle_cycles = idle_source(rng, idle_prob)
    cells = frame_cells(total)
    for frame in range(FRAMES * flag_every + 1):
        flags = [0, 0]
        for pipe, mode in enumerate(modes):
            if mode == m.MODE_CONV:
                flags[pipe] = int(frame % flag_every == 0)
            elif mode == m.MODE_BLOCK:
                flags[pipe] = int(frame == 0)
        if frame == 0 or any(flags):
            commit(model, entries if frame == 0 else [], m.frame_ctrl(block_start=flags))
        m.feed(model, cells, idle_cycles)
    m.drain(model)

    result = []
    for pipe, mode in enumerate(modes):
        if mode == m.MODE_OFF:
            continue
        intervals = model.pipes[pipe].intervals
        if not intervals:
            raise RuntimeError(f"no complete interval in case {case}")
        rates = [1e6 * stalls / reads for stalls, reads in intervals]
        stalls = sum(s for s, _ in intervals)
        reads = sum(r for _, r in intervals)
        result.append((mode, max(rates), 1e6 * stalls / reads, len(intervals), reads // len(intervals)))
    return case, result, model.input_stalls


# -----------------------------------------------------------------------------
# Short subslices alternating the pipes
# -----------------------------------------------------------------------------

# Frames of SUBSLICES subslices of one length, alternating pipe 0 and pipe 1.
# A convolutional pipe flags a block start every flag_every frames. With
# loads, pipe 0 takes start branch i at interval i and a convolutional pipe 1
# branch 0, so that the intervals see the pipes eight bank offsets apart.
def alternating_run(kind, rows, cols, unit, lag, subslice, gaps, loads):
    modes = PIPE_MODES[kind]
    model = m.MolfettaTdi(keep_data=False, check_capacity=False)
    configure(model, modes, (rows, rows), (cols, cols), unit, lag, 256)

    entries = [m.sched_entry(subslice * e, subslice, e & 1) for e in range(SUBSLICES)]
    cells = frame_cells(subslice * SUBSLICES)
    flag_every = max(1, INTERVAL_CELLS // len(cells))
    rng = random.Random(SEED)
    sent = 0
    for frame in range(PHASE_INTERVALS * flag_every + 1):
        if frame % flag_every == 0:
            conv = int(modes[1] == m.MODE_CONV)
            flags = m.frame_ctrl(block_start=(1, int(conv or frame == 0)),
                                 load_branch=(int(loads), int(loads) & conv),
                                 start_branch=(frame // flag_every % 8, 0))
            commit(model, entries if frame == 0 else [], flags)
        for cell in cells:
            if gaps == "random":
                while rng.random() < IDLE_PROB:
                    model.step(None)
            elif gaps != "gapless" and gaps[sent % len(gaps)] == "1":
                model.step(None)
            sent += 1
            while not model.step(cell):
                pass
    m.drain(model)
    return model


# Worst interval of either pipe in ppm, with all stalls and reads
def interval_figures(model, case):
    worst = 0.0
    stalls = reads = 0
    for pipe in model.pipes:
        if not pipe.intervals:
            raise RuntimeError(f"no complete interval in case {case}")
        worst = max([worst] + [1e6 * a / b for a, b in pipe.intervals])
        stalls += sum(a for a, _ in pipe.intervals)
        reads += sum(b for _, b in pipe.intervals)
    return worst, stalls, reads


def phase_case(case):
    kind, rows, unit, lag, subslice, gaps = case
    model = alternating_run(kind, rows, BLOCK_COLS, unit, lag, subslice, gaps, True)
    return case, interval_figures(model, case)


# Nr = 12, M = 1, gapless, no loads, so that two convolutional pipes run in
# step. The block pipe has Nc = 12.
NAMED_CASES = [
    ("a", "conv2", 1, 1),
    ("b", "conv2", 2, 2),
    ("c", "conv2", 3, 3),
    ("d", "mixed", 1, 1),
]


def named_case(case):
    name, kind, lag, subslice = case
    model = alternating_run(kind, 12, 12, 1, lag, subslice, "gapless", False)
    _, stalls, reads = interval_figures(model, case)
    each = [max([0.0] + [1e6 * a / b for a, b in p.intervals]) for p in model.pipes]
    return case, each, stalls, reads


# -----------------------------------------------------------------------------
# Gap patterns for one convolutional pipe
# -----------------------------------------------------------------------------

# Gapless input with gaps only around the commutator wrap. Each pattern gives
# 0 or 1 idle cycle ahead of the cells of branches Nr-2, Nr-1, 0 and 1 over
# two turns, and the worst of all patterns is kept.
def gap_pattern_case(case):
    rows, unit, lag = case
    window = (rows - 2, rows - 1, 0, 1)
    worst = 0.0
    turns = 24
    for pattern in range(1 << 2 * len(window)):
        model = m.MolfettaTdi(keep_data=False, check_capacity=False)
        configure(model, (m.MODE_CONV, m.MODE_OFF), (rows, rows), (2, 2), unit, lag, 512)
        commit(model, [m.sched_entry(0, 0x3FFF, 0)], m.frame_ctrl(block_start=(1, 0)))
        for turn in range(turns):
            for branch in range(rows):
                if branch in window:
                    bit = window.index(branch) + (turn & 1) * len(window)
                    if pattern >> bit & 1:
                        model.step(None)
                cell = (0, 0, 0, turn == 0 and branch == 0, turn == 0 and branch == 0)
                while not model.step(cell):
                    pass
        pipe = model.pipes[0]
        worst = max(worst, 1e6 * pipe.interval_stalls / pipe.interval_reads)
    return case, worst


# One block of the block pipe, then two blocks' worth of convolutional cells
# with a periodic gap pattern of period 1 to 4, so that the block is read in
# the idle cycles between merging cells. The worst pattern is kept, the
# shortest first, and none where no pattern stalls.
def mixed_pattern_case(case):
    rows, unit, lag = case
    block = rows * BLOCK_COLS
    entries = [m.sched_entry(0, block, 1), m.sched_entry(block, 2 * block, 0)]
    cells = frame_cells(3 * block)
    worst = (0.0, 0.0, "-")
    for period in range(1, 5):
        for pattern in range(1 << period):
            model = m.MolfettaTdi(keep_data=False, check_capacity=False)
            configure(model, (m.MODE_CONV, m.MODE_BLOCK), (rows, rows), (2, BLOCK_COLS),
                      unit, lag, 256)
            for frame in range(8):
                commit(model, entries if frame == 0 else [],
                       m.frame_ctrl(block_start=(int(frame == 0), int(frame == 0))))
                for k, cell in enumerate(cells):
                    if k >= block and pattern >> (k - block) % period & 1:
                        model.step(None)
                    while not model.step(cell):
                        pass
            m.drain(model)
            intervals = model.pipes[1].intervals
            figures = (max(1e6 * a / b for a, b in intervals),
                       1e6 * sum(a for a, _ in intervals) / sum(b for _, b in intervals),
                       format(pattern, f"0{period}b")[::-1])
            if figures[:2] > worst[:2]:
                worst = figures
    return case, worst


# -----------------------------------------------------------------------------
# Input stall runs
# -----------------------------------------------------------------------------

def block_burst_case(case):
    rows, cols, blocks = case
    model = m.MolfettaTdi(keep_data=False)
    configure(model, (m.MODE_BLOCK, m.MODE_OFF), (rows, 8), (cols, 2), 1, 1, 512)
    cells = blocks * rows * cols
    commit(model, [m.sched_entry(0, cells, 0)], m.frame_ctrl(block_start=(1, 0)))
    m.feed(model, frame_cells(cells))
    m.drain(model)
    pipe = model.pipes[0]
    return case, cells, model.input_stalls, pipe.total_stalls, model.cycle


def mixed_burst_case(case):
    rows, unit, lag, frames = case
    model = m.MolfettaTdi(keep_data=False, check_capacity=False)
    configure(model, (m.MODE_CONV, m.MODE_BLOCK), (rows, rows), (2, BLOCK_COLS), unit, lag, 256)
    entries, total = layout(SUBSLICE_CELLS, True)
    cells = frame_cells(total)
    first_stall = None
    for frame in range(frames):
        commit(model, entries if frame == 0 else [],
               m.frame_ctrl(block_start=(1, int(frame == 0))))
        for cell in cells:
            while not model.step(cell):
                if first_stall is None:
                    first_stall = model.cycle
    stalls = sum(p.total_stalls for p in model.pipes)
    return case, frames * len(cells), model.input_stalls, stalls, first_stall


# Pipe 0 takes blocks of 40 x 50 over ten frames, pipe 1 one block of 8 x 24
# a frame, in frames of 200 + 192 cells.
def two_block_case(frames):
    model = m.MolfettaTdi(keep_data=False)
    configure(model, (m.MODE_BLOCK, m.MODE_BLOCK), (40, 8), (50, 24), 1, 1, 256)
    entries = [m.sched_entry(0, 200, 0), m.sched_entry(200, 192, 1)]
    cells = frame_cells(392)
    commit(model, entries, m.frame_ctrl(block_start=(1, 1)))
    for frame in range(frames):
        m.feed(model, cells)
    m.drain(model)
    blocks = [len(p.intervals) for p in model.pipes]
    stalls = sum(p.total_stalls for p in model.pipes)
    status = model.status & (m.P0_ABANDON | m.P0_ABANDON << 1)
    return frames * 392, model.input_stalls, stalls, blocks, status


# -----------------------------------------------------------------------------
# Capacity
# -----------------------------------------------------------------------------

def largest_conv_rows(unit, length):
    largest = None
    for rows in range(8, 256):
        if not m.conv_fits(rows, unit, length):
            break
        largest = rows
    return largest


def largest_block_cols(rows, length):
    largest = None
    for cols in range(2, 512):
        if m.block_fits(rows, cols, length):
            largest = cols
    return largest


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def rst_table(header, rows):
    cells = [[str(v) for v in header]] + [[str(v) for v in row] for row in rows]
    widths = [max(len(r[c]) for r in cells) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(v.ljust(w) for v, w in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ppm(value):
    return f"{value:,.0f}"


def figure(figures):
    worst = max(f[1] for f in figures)
    mean = max(f[2] for f in figures)
    return f"{ppm(worst)} / {ppm(mean)}"


def reader_table(results, kind):
    header = ["Nr", "fits"] + [f"M={unit} {label}" for unit in UNITS
                               for label in ("gapless", "random")]
    rows = []
    for nr in ROW_COUNTS:
        fit = "/".join("yes" if fits(PIPE_MODES[kind], nr, unit) else "no" for unit in UNITS)
        row = [nr, fit]
        for unit in UNITS:
            for idle_prob in (0.0, IDLE_PROB):
                row.append(figure(results[(kind, nr, unit, 1, idle_prob, SUBSLICE_CELLS, 1)]))
        rows.append(row)
    return rst_table(header, rows)


def block_table(results):
    header = ["Nr", "fits"] + [f"{pipes} {label}" for pipes in ("one pipe", "two pipes")
                               for label in ("gapless", "random")]
    rows = []
    for nr in ROW_COUNTS:
        fit = "/".join("yes" if fits(PIPE_MODES[kind], nr, 1) else "no"
                       for kind in ("block1", "block2"))
        row = [nr, fit]
        for kind in ("block1", "block2"):
            for idle_prob in (0.0, IDLE_PROB):
                row.append(figure(results[(kind, nr, 1, 1, idle_prob, SUBSLICE_CELLS, 1)]))
        rows.append(row)
    return rst_table(header, rows)


# Phase runs are (case, (worst, stalls, reads)) with the case fields
# (kind, Nr, M, K, subslice, gaps).
def worst_of(runs, keep=lambda case: True):
    return ppm(max((figures[0] for case, figures in runs if keep(case)), default=0.0))


def phase_tables(phases):
    rows = []
    for kind in ("conv2", "mixed"):
        for subslice in PHASE_SUBSLICES:
            runs = [(case, figures) for case, figures in phases.items()
                    if case[0] == kind and case[4] == subslice]
            row = [kind, subslice,
                   worst_of(runs, lambda case: case[5] == "gapless"),
                   worst_of(runs, lambda case: case[5] not in ("gapless", "random")),
                   worst_of(runs, lambda case: case[5] == "random")]
            row += [worst_of(runs, lambda case: case[3] == lag) for lag in LAGS]
            row += [sum(f[1] for _, f in runs), f"{sum(f[2] for _, f in runs):,}"]
            rows.append(row)
    by_kind = rst_table(["pipes", "subslice", "gapless", "periodic gaps", "random gaps"]
                        + [f"K={lag}" for lag in LAGS] + ["stalls", "reads"], rows)

    rows = []
    for nr in ROW_COUNTS:
        row = [nr]
        for kind in ("conv2", "mixed"):
            for unit in UNITS:
                row.append(worst_of([(c, f) for c, f in phases.items()
                                     if c[:3] == (kind, nr, unit)]))
        rows.append(row)
    by_rows = rst_table(["Nr"] + [f"{kind} M={unit}" for kind in ("conv2", "mixed")
                                  for unit in UNITS], rows)
    return by_kind, by_rows


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reader and input stall study")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    reader_cases = []
    for kind in PIPE_MODES:
        units = (1,) if kind.startswith("block") else UNITS
        for nr in ROW_COUNTS:
            for unit in units:
                for idle_prob in (0.0, IDLE_PROB):
                    reader_cases.append((kind, nr, unit, 1, idle_prob, SUBSLICE_CELLS, 1))
    sweep_cases = []
    for kind in ("conv2", "mixed"):
        for subslice in (1, 2, 4, 8, 16, 64, 256):
            flag_every = max(1, INTERVAL_CELLS // (SUBSLICES * subslice))
            for lag in (1, 4):
                for idle_prob in (0.0, IDLE_PROB):
                    sweep_cases.append((kind, 32, 1, lag, idle_prob, subslice, flag_every))
    phase_cases = [(kind, nr, unit, lag, subslice, gaps)
                   for kind in ("conv2", "mixed") for nr in ROW_COUNTS for unit in UNITS
                   for lag in LAGS for subslice in PHASE_SUBSLICES for gaps in PHASE_GAPS]
    pattern_cases = [(nr, unit, lag) for nr in (9, 10, 11, 12, 18, 19)
                     for unit in UNITS for lag in LAGS]
    mixed_pattern_cases = [(nr, 1, lag) for nr in (8, 32, 120) for lag in (1, 4)]
    mixed_burst_cases = [(nr, 1, lag, 8) for nr in (8, 16, 32, 64) for lag in (1, 4)]

    with multiprocessing.Pool(args.jobs) as pool:
        reader = {case: figures for case, figures, _ in
                  pool.map(reader_case, reader_cases + sweep_cases, chunksize=1)}
        phases = dict(pool.imap_unordered(phase_case, phase_cases, chunksize=8))
        named = pool.map(named_case, NAMED_CASES)
        patterns = dict(pool.map(gap_pattern_case, pattern_cases, chunksize=1))
        mixed_patterns = dict(pool.map(mixed_pattern_case, mixed_pattern_cases, chunksize=1))
        bursts = pool.map(block_burst_case, [(40, 50, 3), (8, 24, 12), (123, 32, 3), (13, 7, 9)])
        mixed = pool.map(mixed_burst_case, mixed_burst_cases)
    two_block = two_block_case(30)

    out = [".. Reader stall rates in ppm of reads, worst / mean over intervals, K = 1", "",
           ".. block mode", block_table(reader)]
    for kind, title in (("conv1", "convolutional, one pipe"),
                        ("conv2", "convolutional, two pipes"),
                        ("mixed", "mixed")):
        out += ["", f".. {title}", reader_table(reader, kind)]

    by_kind, by_rows = phase_tables(phases)
    out += ["", ".. Short subslices alternating the pipes, worst interval in ppm",
            by_kind, "", ".. The same, worst over subslices, K and gaps", by_rows]
    rows = [[name, kind, lag, subslice, ppm(each[0]), ppm(each[1]), stalls, reads]
            for (name, kind, lag, subslice), each, stalls, reads in named]
    out += ["", ".. Nr = 12, M = 1, gapless, pipes in step, worst interval in ppm",
            rst_table(["case", "pipes", "K", "subslice", "pipe 0", "pipe 1", "stalls", "reads"],
                      rows)]

    out += ["", ".. Reader stalls against subslice length, Nr = 32, M = 1"]
    rows = []
    for kind in ("conv2", "mixed"):
        for subslice in (1, 2, 4, 8, 16, 64, 256):
            flag_every = max(1, INTERVAL_CELLS // (SUBSLICES * subslice))
            row = [kind, subslice]
            for lag in (1, 4):
                for idle_prob in (0.0, IDLE_PROB):
                    row.append(figure(reader[(kind, 32, 1, lag, idle_prob, subslice, flag_every)]))
            rows.append(row)
    out.append(rst_table(["pipes", "subslice", "K=1 gapless", "K=1 random",
                          "K=4 gapless", "K=4 random"], rows))

    out += ["", ".. Worst gap pattern, one convolutional pipe, ppm"]
    rows = []
    for nr in (9, 10, 11, 12, 18, 19):
        for unit in UNITS:
            rows.append([nr, nr % 8, unit] + [ppm(patterns[(nr, unit, lag)]) for lag in LAGS])
    out.append(rst_table(["Nr", "Nr mod 8", "M", "K=1", "K=2", "K=3", "K=4"], rows))

    out += ["", ".. Worst periodic gap pattern, mixed, block pipe, M = 1"]
    rows = [[nr, lag, f"{ppm(w)} / {ppm(mean)}", pattern]
            for (nr, unit, lag), (w, mean, pattern) in mixed_patterns.items()]
    out.append(rst_table(["Nr", "K", "worst / mean", "gap pattern"], rows))

    out += ["", ".. Gapless block bursts, one pipe"]
    rows = [[f"{r} x {c}", b, cells, inputs, stalls, cycles]
            for (r, c, b), cells, inputs, stalls, cycles in bursts]
    out.append(rst_table(["block", "blocks", "cells", "input stalls", "reader stalls", "cycles"], rows))

    out += ["", ".. Gapless mixed bursts, M = 1"]
    rows = [[nr, lag, frames, cells, stalls, inputs, "-" if first is None else first]
            for (nr, unit, lag, frames), cells, inputs, stalls, first in mixed]
    out.append(rst_table(["Nr", "K", "frames", "cells", "reader stalls", "input stalls",
                          "first input stall"], rows))

    cells, inputs, stalls, blocks, abandon = two_block
    out += ["", ".. Two block pipes, 40 x 50 and 8 x 24, 30 frames of 392 cells",
            f".. cells {cells}, input stalls {inputs}, reader stalls {stalls}, "
            f"blocks read {blocks[0]} and {blocks[1]}, abandon bits {abandon}"]

    out += ["", ".. Capacity"]
    rows = []
    for unit in (1, 2, 4):
        for length in (512, 256):
            largest = largest_conv_rows(unit, length)
            words = m.conv_bank_words(largest, unit)
            over = m.conv_bank_words(largest + 1, unit)
            rows.append([unit, length, largest, max(words), max(over)])
    out.append(rst_table(["M", "Lp", "largest Nr", "words at Nr", "words at Nr + 1"], rows))
    rows = []
    for length in (512, 256):
        cols = largest_block_cols(128, length)
        rows.append([128, length, cols, m.block_buffer_words(128, cols), 128 * cols])
    out.append(rst_table(["Nr", "Lp", "largest Nc", "words a buffer", "cells a block"], rows))

    out += ["", f".. {len(reader_cases) + len(sweep_cases)} reader runs, "
            f"{len(phase_cases)} phase runs, "
            f"{len(pattern_cases) + len(mixed_pattern_cases)} pattern searches, "
            f"{time.time() - started:.0f} s"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()

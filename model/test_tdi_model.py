# -----------------------------------------------------------------------------
# test_tdi_model.py
# Self-tests of the Molfetta-TDI reference model
# -----------------------------------------------------------------------------

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tdi_model as m

FILL = (0, 0, 0)


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def configure(model, pipe, mode, rows, cols=2, unit=1, split=512, lag=1):
    if model.mode == [m.MODE_OFF, m.MODE_OFF]:
        assert not model.apb_write(m.SPLIT, split)
        assert not model.apb_write(m.MERGE_LAG, lag)
    assert not model.apb_write(m.rows_reg(pipe), rows)
    assert not model.apb_write(m.cols_reg(pipe), cols)
    assert not model.apb_write(m.unit_reg(pipe), unit)
    assert not model.apb_write(m.mode_reg(pipe), mode)


def commit(model, entries, flags):
    for index, entry in enumerate(entries):
        assert not model.apb_write(m.SCHED0 + 4 * index, entry)
    assert not model.apb_write(m.FRAME_CTRL, flags)
    assert not model.apb_write(m.COMMIT, 1)


def random_cells(rng, count):
    return [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(256))
            for _ in range(count)]


def as_frame(cells):
    return [c + (k == 0, k == 0) for k, c in enumerate(cells)]


def expected(cell):
    return m.decompress(m.compress(*cell))


def idle_every(rng, probability):
    def idle_cycles():
        count = 0
        while rng.random() < probability:
            count += 1
        return count
    return idle_cycles


# Transmitter side: branch r delays its cells by r * M, so that every branch
# sees (Nr - 1) * M in total.
def conv_interleave(cells, rows, unit, first_branch=0):
    history = [[] for _ in range(rows)]
    out = []
    for k, cell in enumerate(cells):
        branch = (first_branch + k) % rows
        history[branch].append(cell)
        back = len(history[branch]) - 1 - branch * unit
        out.append(history[branch][back] if back >= 0 else FILL)
    return out


# What the receiver delivers from a transmitted stream, branch by branch.
def conv_expected(sent, rows, unit, first_branch=0):
    history = [[] for _ in range(rows)]
    out = []
    for k, cell in enumerate(sent):
        branch = (first_branch + k) % rows
        history[branch].append(cell)
        back = len(history[branch]) - 1 - (rows - 1 - branch) * unit
        if back >= 0:
            out.append(expected(history[branch][back]))
    return out


def delivered(model, pipe=0):
    return [(o[1], o[2]) for o in model.output if o[0] == pipe]


# -----------------------------------------------------------------------------
# Cell code
# -----------------------------------------------------------------------------

CODE_VECTORS = [
    # i,     q,     csi, code
    (0,      0,     0,   0x0000),
    (2047,  -2048,  255, 0xCFE0),
    (-1,     1,     1,   0x3F80),
    (100,   -100,   160, 0x1F41),
    (300,    5,     200, 0x5D00),
]

DECODE_VECTORS = [
    # code,  i,     q
    (0xCFE0, 1984, -2048),
    (0x3F80, -1,    0),
    (0x1F41, 62,   -63),
    (0x5D00, 232,   0),
]


def test_code_vectors():
    for i, q, csi, code in CODE_VECTORS:
        assert m.compress(i, q, csi) == code, (i, q, csi, hex(m.compress(i, q, csi)))
    for code, i, q in DECODE_VECTORS:
        assert m.decompress(code) == (i, q), hex(code)


def test_code_exponent_is_least():
    rng = random.Random(3)
    for _ in range(20000):
        i, q, csi = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(256)
        scaled = [(i * csi) // 256, (q * csi) // 256]
        code = m.compress(i, q, csi)
        exponent = code >> 14
        step = 1 << 2 * exponent
        for value, out in zip(scaled, m.decompress(code)):
            assert 0 <= value - out < step
            assert -64 <= value // step <= 63
        if exponent:
            coarse = 1 << 2 * (exponent - 1)
            assert any(not -64 <= v // coarse <= 63 for v in scaled)


# -----------------------------------------------------------------------------
# Convolutional mode
# -----------------------------------------------------------------------------

def test_conv_end_to_end():
    rng = random.Random(5)
    for rows, unit, lag, idle in ((8, 1, 1, 0.0), (11, 3, 4, 0.4), (17, 2, 2, 0.5), (26, 1, 3, 0.3)):
        model = m.MolfettaTdi()
        configure(model, 0, m.MODE_CONV, rows, unit=unit, lag=lag)
        source = random_cells(rng, rows * (rows - 1) * unit + 40 * rows)
        sent = conv_interleave(source, rows, unit)
        commit(model, [m.sched_entry(0, len(sent), 0)], m.frame_ctrl(block_start=(1, 0)))
        m.feed(model, as_frame(sent), idle_every(rng, idle))
        m.drain(model)
        out = delivered(model)
        assert out == conv_expected(sent, rows, unit), (rows, unit)

        # After the fill the stream is the source, in order
        fill = len(out) - (len(sent) - rows * (rows - 1) * unit)
        assert out[fill:] == [expected(c) for c in source[:len(out) - fill]]


def test_conv_load_branch():
    rng = random.Random(6)
    rows, unit = 12, 2
    source = random_cells(rng, 2000)
    sent = conv_interleave(source, rows, unit, first_branch=5)
    model = m.MolfettaTdi()
    configure(model, 0, m.MODE_CONV, rows, unit=unit)
    frames = [sent[0:700], sent[700:1333], sent[1333:]]
    for number, frame in enumerate(frames):
        branch = (5 + sum(len(f) for f in frames[:number])) % rows
        flags = m.frame_ctrl(block_start=(int(number == 0), 0), load_branch=(1, 0),
                             start_branch=(branch, 0))
        commit(model, [m.sched_entry(0, len(frame), 0)] if number == 0 else [], flags)
        m.feed(model, as_frame(frame))
    m.drain(model)
    assert delivered(model) == conv_expected(sent, rows, unit, first_branch=5)


def test_conv_capacity():
    for rows, fits in ((123, True), (124, False)):
        model = m.MolfettaTdi(rows_max=128)
        configure(model, 0, m.MODE_CONV, rows, split=512)
        commit(model, [m.sched_entry(0, 4 * rows, 0)], m.frame_ctrl(block_start=(1, 0)))
        m.feed(model, as_frame([FILL] * (4 * rows)))
        m.drain(model)
        assert bool(model.status & m.P0_CAPACITY) != fits, rows
        assert m.conv_fits(rows, 1, 512) == fits
        if not fits:
            assert len(model.output) < 3 * rows


# -----------------------------------------------------------------------------
# Block mode
# -----------------------------------------------------------------------------

def block_expected(block, rows, cols):
    return [expected(block[r * cols + c]) + (r == 0 and c == 0,)
            for c in range(cols) for r in range(rows)]


def test_block_end_to_end():
    rng = random.Random(8)
    for rows, cols, idle in ((8, 2, 0.0), (13, 7, 0.3), (40, 50, 0.0), (9, 255, 0.5)):
        model = m.MolfettaTdi()
        configure(model, 0, m.MODE_BLOCK, rows, cols=cols)
        blocks = 3
        source = random_cells(rng, blocks * rows * cols + 5)
        commit(model, [m.sched_entry(0, len(source), 0)], m.frame_ctrl(block_start=(1, 0)))
        m.feed(model, as_frame(source), idle_every(rng, idle))
        m.drain(model)
        want = []
        for b in range(blocks):
            want += block_expected(source[b * rows * cols:(b + 1) * rows * cols], rows, cols)
        assert [o[1:] for o in model.output] == want, (rows, cols)
        assert model.input_stalls == 0
        assert model.pipes[0].intervals == [(0, rows * cols)] * blocks


def test_block_abandon():
    rng = random.Random(9)
    rows, cols = 8, 6
    model = m.MolfettaTdi()
    configure(model, 0, m.MODE_BLOCK, rows, cols=cols)
    first = random_cells(rng, 48 + 20)
    second = random_cells(rng, 48)
    commit(model, [m.sched_entry(0, 2000, 0)], m.frame_ctrl(block_start=(1, 0)))
    m.feed(model, as_frame(first))
    commit(model, [], m.frame_ctrl(block_start=(1, 0)))
    m.feed(model, as_frame(second) + [FILL + (False, True)] + [FILL + (False, False)] * 47)
    m.drain(model)
    assert model.status & m.P0_ABANDON
    want = block_expected(first[:48], rows, cols) + block_expected(second, rows, cols)
    assert [o[1:] for o in model.output][:96] == want


def test_block_write_rule():
    model = m.MolfettaTdi()
    configure(model, 0, m.MODE_BLOCK, 8, cols=4)
    pipe = model.pipes[0]
    for _ in range(64):
        pipe.write(0)
    assert list(pipe.ready) == [0, 1] and pipe.write_buffer == 0
    pipe.write(0)
    assert pipe.write_blocked(False)
    for _ in range(8):
        pipe.read()
    assert pipe.write_blocked(False)
    assert not pipe.write_blocked(True)
    pipe.read()
    assert not pipe.write_blocked(False)


def test_block_capacity():
    model = m.MolfettaTdi()
    configure(model, 0, m.MODE_BLOCK, 64, cols=32, split=256)
    assert not model.status & m.P0_CAPACITY
    model = m.MolfettaTdi()
    configure(model, 0, m.MODE_BLOCK, 64, cols=33, split=256)
    assert model.status & m.P0_CAPACITY


# -----------------------------------------------------------------------------
# Demapper and registers
# -----------------------------------------------------------------------------

def test_schedule_and_swap():
    model = m.MolfettaTdi()
    configure(model, 0, m.MODE_CONV, 8, split=256)
    configure(model, 1, m.MODE_CONV, 8, split=256)
    entries = [m.sched_entry(2, 3, 1), m.sched_entry(7, 2, 0), m.sched_entry(9, 0, 1),
               m.sched_entry(10, 5, 0)]
    commit(model, entries, m.frame_ctrl(block_start=(1, 1)))
    assert model.apb_write(m.SCHED0, 0)
    assert model.apb_write(m.FRAME_CTRL, 0)
    assert not model.apb_write(m.COMMIT, 1)
    cells = [(16 * k, 0, 255) for k in range(14)]
    frame = as_frame(cells)
    frame[4] = frame[4][:3] + (True, False)
    m.feed(model, frame)
    assert model.status & m.SWAP and not model.apb_read(m.COMMIT)[0]
    m.feed(model, as_frame(cells[:3]))
    assert model.status & m.NO_COMMIT
    assert model.apb_read(m.FRAME_CELLS)[0] == 14
    assert model.apb_read(m.FRAME_SYMBOLS)[0] == 2
    m.drain(model)

    # Cells 2 to 4 and, after the unswapped frame start, cell 2 again go to
    # pipe 1. The zero-length entry ends the list before cells 10 to 14.
    assert model.pipes[1].total_reads == 3 + 1
    assert model.pipes[0].total_reads == 2


# Each pipe has fewer than Nr - 1 cells in all, so no cell reaches the bypass
# branch and the reads count the kept cells.
def test_commit_cancel():
    model = m.MolfettaTdi()
    configure(model, 0, m.MODE_CONV, 64, split=256)
    configure(model, 1, m.MODE_CONV, 64, split=256)
    cells = [(16 * k, 0, 255) for k in range(40)]
    table = {
        4: [m.sched_entry(0, 10, 0)],
        5: [m.sched_entry(0, 20, 1)],
        6: [m.sched_entry(5, 7, 0), m.sched_entry(12, 9, 1)],
    }

    def kept(frame):
        before = [model.pipes[p].total_reads for p in (0, 1)]
        m.feed(model, frame)
        m.drain(model)
        return [model.pipes[p].total_reads - before[p] for p in (0, 1)]

    # Frame 4 on table 4
    commit(model, table[4], m.frame_ctrl(block_start=(1, 1)))
    assert kept(as_frame(cells)) == [10, 0]
    assert model.status & m.SWAP
    model.status = 0

    # Table 5 committed just after frame start 5, then withdrawn
    frame = as_frame(cells)
    m.feed(model, frame[:1])
    commit(model, table[5], 0)
    assert model.apb_read(m.COMMIT)[0] == 1
    assert model.apb_write(m.SCHED0 + 4, m.sched_entry(30, 2, 0))
    assert not model.apb_write(m.COMMIT, 2)
    assert model.apb_read(m.COMMIT)[0] == 0
    commit(model, table[6] + [0], m.frame_ctrl(block_start=(0, 1)))
    assert kept(frame[1:]) == [10, 0]
    assert model.status == m.NO_COMMIT
    model.status = 0

    # Frame 6 on table 6
    assert kept(as_frame(cells)) == [7, 9]
    assert model.status == m.SWAP
    model.status = 0

    # Cancel with nothing pending, then bits 0 and 1 together
    assert not model.apb_write(m.COMMIT, 2)
    assert not model.apb_write(m.COMMIT, 3)
    assert model.apb_read(m.COMMIT)[0] == 0
    assert kept(as_frame(cells)) == [7, 9]
    assert model.status == m.NO_COMMIT
    model.status = 0
    commit(model, table[4] + [0], 0)
    assert not model.apb_write(m.COMMIT, 3)
    assert model.apb_read(m.COMMIT)[0] == 0

    # A cancel in the cycle of the frame start comes too late
    assert not model.apb_write(m.COMMIT, 1)
    frame = as_frame(cells)
    while not model.step(frame[0], write=(m.COMMIT, 2, 0xF)):
        pass
    assert model.status == m.SWAP and model.apb_read(m.COMMIT)[0] == 0
    assert kept(frame[1:]) == [10, 0]

    # So does a commit, which waits for the next frame start
    model.status = 0
    assert not model.apb_write(m.SCHED0, table[5][0])
    frame = as_frame(cells)
    while not model.step(frame[0], write=(m.COMMIT, 1, 0xF)):
        pass
    assert model.status == m.NO_COMMIT and model.apb_read(m.COMMIT)[0] == 1
    assert kept(frame[1:]) == [10, 0]
    assert kept(as_frame(cells)) == [0, 20]
    assert model.status & m.SWAP


def test_register_rules():
    model = m.MolfettaTdi()
    assert model.apb_read(m.ID) == (m.ID_VALUE, False)
    assert model.apb_read(m.PARAM)[0] == m.ROWS_DEFAULT | 32 << 8
    assert model.apb_read(0x068)[1]
    assert model.apb_write(m.P0_ROWS, 7)
    assert model.apb_write(m.P0_ROWS, m.ROWS_DEFAULT + 1)
    assert model.apb_write(m.P0_MODE, 3)
    assert model.apb_write(m.MERGE_LAG, 5)
    assert model.apb_write(m.SPLIT, 513)
    assert not model.apb_write(m.P0_COLS, 0x1234, strb=0x1)
    assert model.apb_read(m.P0_COLS)[0] == 0x34
    assert not model.apb_write(m.P0_MODE, m.MODE_BLOCK)
    assert model.apb_write(m.P0_ROWS, 16)
    assert model.apb_write(m.SPLIT, 128)
    assert model.apb_write(m.MERGE_LAG, 2)
    assert model.apb_read(m.MERGE_LAG)[0] == 1
    assert model.apb_write(m.FRAME_CTRL, m.frame_ctrl(start_branch=(8, 0)))
    model.status = m.SWAP | m.NO_COMMIT
    assert not model.apb_write(m.IRQ_EN, m.SWAP)
    assert model.irq
    assert not model.apb_write(m.STATUS, m.SWAP)
    assert model.status == m.NO_COMMIT and not model.irq


# -----------------------------------------------------------------------------
# Issue stage
# -----------------------------------------------------------------------------

def test_input_queue_depth():
    # A start branch load of s holds the head for max(s, 8) cycles. In a
    # gapless burst the queue absorbs 7 of them, and in_ready, taken from the
    # queue at the start of the cycle, stays low one cycle past the grant.
    rows = 32
    for branch, wait in ((20, 20), (3, 8)):
        model = m.MolfettaTdi()
        configure(model, 0, m.MODE_CONV, rows)
        commit(model, [m.sched_entry(0, 3000, 0)], m.frame_ctrl(block_start=(1, 0)))
        m.feed(model, as_frame([FILL] * 500))
        assert model.input_stalls == 0
        commit(model, [], m.frame_ctrl(load_branch=(1, 0), start_branch=(branch, 0)))
        m.feed(model, as_frame([FILL] * 500))
        assert model.input_stalls == wait - (m.QUEUE_DEPTH - 1) + 1, branch


# -----------------------------------------------------------------------------
# Merge reads
# -----------------------------------------------------------------------------

# Frames of 32 subslices that alternate the pipes, pipe 0's of lengths[0]
# cells and pipe 1's of lengths[1], given gapless. Returns the model and each
# pipe's cells in the order sent.
def alternating_run(modes, rows, cols, unit, lag, lengths, cells, seed):
    rng = random.Random(seed)
    model = m.MolfettaTdi()
    for pipe in (0, 1):
        configure(model, pipe, modes[pipe], rows[pipe], cols=cols[pipe], unit=unit,
                  split=256, lag=lag)
    entries = []
    start = 0
    for index in range(m.SCHED_ENTRIES):
        entries.append(m.sched_entry(start, lengths[index & 1], index & 1))
        start += lengths[index & 1]
    commit(model, entries, m.frame_ctrl(block_start=(1, 1)))
    owner = [entry >> 30 for entry in entries for _ in range(entry >> 16 & 0x3FFF)]
    streams = ([], [])
    for _ in range(-(-cells // start)):
        frame = random_cells(rng, start)
        for pipe, cell in zip(owner, frame):
            streams[pipe].append(cell)
        m.feed(model, as_frame(frame))
    m.drain(model)
    return model, streams


def check_output(model, modes, rows, cols, unit, streams):
    for pipe in (0, 1):
        stream = streams[pipe]
        if modes[pipe] == m.MODE_CONV:
            assert delivered(model, pipe) == conv_expected(stream, rows[pipe], unit), pipe
        else:
            size = rows[pipe] * cols[pipe]
            want = []
            for start in range(0, len(stream) - size + 1, size):
                want += block_expected(stream[start:start + size], rows[pipe], cols[pipe])
            assert [o[1:] for o in model.output if o[0] == pipe] == want, pipe


# Subslices of one to three cells put a merge of one pipe beside a read of
# the same bank by the other pipe.
ALTERNATING_CASES = [
    # modes,                      rows,     cols,    K, subslice
    ((m.MODE_CONV, m.MODE_CONV),  (12, 12), (2, 2),  1, 1),
    ((m.MODE_CONV, m.MODE_CONV),  (12, 12), (2, 2),  2, 2),
    ((m.MODE_CONV, m.MODE_CONV),  (12, 12), (2, 2),  3, 3),
    ((m.MODE_CONV, m.MODE_BLOCK), (12, 12), (2, 12), 1, 1),
]


def test_merge_alternating_subslices():
    for modes, rows, cols, lag, subslice in ALTERNATING_CASES:
        model, streams = alternating_run(modes, rows, cols, 1, lag, (subslice, subslice),
                                         3000, 11)
        assert [p.total_stalls for p in model.pipes] == [0, 0], (modes, subslice)
        assert model.input_stalls == 0
        assert sum(model.merge_cycles) > 0
        check_output(model, modes, rows, cols, 1, streams)


def test_merge_waits():
    # Two pipes in step with one-cell subslices read every bank twice in a
    # row, so each merge finds its bank taken in cycle 1 and goes in cycle 2.
    modes, rows, cols = (m.MODE_CONV, m.MODE_CONV), (12, 12), (2, 2)
    model, streams = alternating_run(modes, rows, cols, 1, 1, (1, 1), 3000, 12)
    cycles = model.merge_cycles
    assert cycles[1] == 0 and cycles[2] > 1000 and cycles[3] == cycles[4] == 0
    assert [p.total_stalls for p in model.pipes] == [0, 0]
    check_output(model, modes, rows, cols, 1, streams)


def test_merge_last_cycle_from_input():
    # At Nr = 10 the commutator reads bank 0 at branch 8 and again at branch
    # 0 after the bypass. With subslices of 3 and 2 cells beside a pipe of
    # Nr = 12, some merges wait to their last cycle, and the read beside
    # each of them is in another bank.
    modes, rows, cols = (m.MODE_CONV, m.MODE_CONV), (10, 12), (2, 2)
    model, streams = alternating_run(modes, rows, cols, 2, 1, (3, 2), 3200, 15)
    assert model.merge_cycles[4] > 0
    assert [p.total_stalls for p in model.pipes] == [0, 0]
    check_output(model, modes, rows, cols, 2, streams)


def test_merge_lag_has_no_effect():
    runs = []
    for lag in range(1, 5):
        model = m.MolfettaTdi()
        configure(model, 0, m.MODE_CONV, 10, unit=2, split=256, lag=lag)
        configure(model, 1, m.MODE_BLOCK, 9, cols=13, split=256)
        entries = [m.sched_entry(3 * e, 2 + (e & 1), e & 1) for e in range(m.SCHED_ENTRIES)]
        commit(model, entries, m.frame_ctrl(block_start=(1, 1)))
        state = random.Random(14)
        for _ in range(40):
            m.feed(model, as_frame(random_cells(state, 96)), idle_every(state, 0.3))
        m.drain(model)
        runs.append((model.cycle, model.output, model.merge_cycles,
                     [p.intervals for p in model.pipes]))
    assert all(run == runs[0] for run in runs)


# The head is offered first and the pending merges are set by hand, so that
# the issue stage sees them with the head in the next cycle.
def merge_setup(pending):
    model = m.MolfettaTdi()
    configure(model, 0, m.MODE_CONV, 8)
    commit(model, [m.sched_entry(0, 100, 0)], m.frame_ctrl(block_start=(1, 0)))
    assert model.step(FILL + (True, True))
    for bank, age in pending:
        merge = m.PendingMerge(bank)
        merge.age = age
        model.merges.append(merge)
    return model


def test_merge_oldest_free_bank():
    # The head reads bank 0, which holds the older merge back for a cycle
    model = merge_setup([(0, 2), (5, 1)])
    model.step()
    assert [(p.bank, p.age) for p in model.merges] == [(0, 3)]
    assert model.merge_cycles == [0, 0, 1, 0, 0]
    assert model.pipes[0].total_reads == 1

    # In its last cycle it goes with no read beside it
    model.step()
    assert not model.merges and model.merge_cycles == [0, 0, 1, 0, 1]
    assert model.pipes[0].total_stalls == 0


def test_merge_last_cycle_stalls_read():
    # A merge in its last cycle takes its bank from the head's read, which
    # stalls for a cycle and is counted, and goes in the next cycle
    model = merge_setup([(0, 3), (4, 1)])
    model.step()
    pipe = model.pipes[0]
    assert pipe.total_stalls == 1 and pipe.total_reads == 0 and len(model.queue) == 1
    assert model.merge_cycles == [0, 0, 0, 0, 1]
    assert [(p.bank, p.age) for p in model.merges] == [(4, 2)]
    model.step()
    assert pipe.total_stalls == 1 and pipe.total_reads == 1 and not model.queue
    assert model.merge_cycles == [0, 0, 0, 1, 1]

    # A merge in its last cycle in another bank lets the read go
    model = merge_setup([(3, 3)])
    model.step()
    assert model.pipes[0].total_stalls == 0 and model.pipes[0].total_reads == 1
    assert model.merge_cycles == [0, 0, 0, 0, 1]


# -----------------------------------------------------------------------------
# Plain runner
# -----------------------------------------------------------------------------

if __name__ == "__main__":
    tests = [(name, f) for name, f in sorted(globals().items())
             if name.startswith("test_") and callable(f)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            traceback.print_exc()
            print(f"FAIL {name}")
            failed += 1
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not tests else 0)

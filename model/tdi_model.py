# -----------------------------------------------------------------------------
# tdi_model.py
# Cycle-level reference model of Molfetta-TDI
# -----------------------------------------------------------------------------

from collections import deque

# -----------------------------------------------------------------------------
# Sizes and register map
# -----------------------------------------------------------------------------

ROWS_DEFAULT    = 123
BANKS           = 8
BANK_WORDS      = 512
QUEUE_DEPTH     = 8
FIFO_DEPTH      = 32
SCHED_ENTRIES   = 32
STALL_LIMIT_PPM = 62500
COUNT_MAX       = (1 << 24) - 1
MERGE_LAST      = 4
LOAD_WAIT_MIN   = 8

MODE_OFF   = 0
MODE_BLOCK = 1
MODE_CONV  = 2

ID              = 0x000
PARAM           = 0x004
P0_MODE         = 0x010
P0_ROWS         = 0x014
P0_COLS         = 0x018
P0_UNIT         = 0x01C
P1_MODE         = 0x020
P1_ROWS         = 0x024
P1_COLS         = 0x028
P1_UNIT         = 0x02C
SPLIT           = 0x030
MERGE_LAG       = 0x034
STATUS          = 0x040
IRQ_EN          = 0x044
COMMIT          = 0x048
FRAME_CTRL      = 0x04C
P0_BLOCK_STALLS = 0x050
P0_BLOCK_READS  = 0x054
P1_BLOCK_STALLS = 0x058
P1_BLOCK_READS  = 0x05C
FRAME_CELLS     = 0x060
FRAME_SYMBOLS   = 0x064
SCHED0          = 0x100

ID_VALUE = 0x4D544401

NO_COMMIT     = 1 << 0
SWAP          = 1 << 1
P0_ABANDON    = 1 << 2
P0_CAPACITY   = 1 << 4
P0_BLOCK_DONE = 1 << 6


def mode_reg(pipe):
    return P0_MODE + 0x10 * pipe


def rows_reg(pipe):
    return P0_ROWS + 0x10 * pipe


def cols_reg(pipe):
    return P0_COLS + 0x10 * pipe


def unit_reg(pipe):
    return P0_UNIT + 0x10 * pipe


def frame_ctrl(block_start=(0, 0), load_branch=(0, 0), start_branch=(0, 0)):
    return (block_start[0] | block_start[1] << 1
            | load_branch[0] << 2 | load_branch[1] << 3
            | start_branch[0] << 8 | start_branch[1] << 16)


def sched_entry(start, length, pipe):
    assert 0 <= start <= 0xFFFF and 0 <= length <= 0x3FFF and pipe in (0, 1)
    return start | length << 16 | pipe << 30


# -----------------------------------------------------------------------------
# Cell code
# -----------------------------------------------------------------------------

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def compress(i, q, csi):
    scaled_i = _signed((i * csi) >> 8, 12)
    scaled_q = _signed((q * csi) >> 8, 12)
    for exponent in range(4):
        mant_i = scaled_i >> 2 * exponent
        mant_q = scaled_q >> 2 * exponent
        if -64 <= mant_i <= 63 and -64 <= mant_q <= 63:
            break
    return exponent << 14 | (mant_i & 0x7F) << 7 | (mant_q & 0x7F)


def decompress(code):
    # The shift result is cut to 12 bits as in the RTL, so E = 3 codes that
    # the compressor never makes (mantissa beyond -32..31) wrap.
    shift = 2 * (code >> 14 & 3)
    out_i = _signed(_signed(code >> 7, 7) << shift, 12)
    out_q = _signed(_signed(code, 7) << shift, 12)
    return out_i, out_q


# -----------------------------------------------------------------------------
# Capacity
# -----------------------------------------------------------------------------

def ceil_div(a, b):
    return -(-a // b)


def block_buffer_words(rows, cols):
    return ceil_div(rows, 8) * ceil_div(cols, 2)


def block_fits(rows, cols, length):
    return 2 * block_buffer_words(rows, cols) <= length


def conv_ring_words(rows, unit):
    return [ceil_div((rows - 1 - r) * unit + 2, 2) for r in range(rows - 1)]


def conv_bank_words(rows, unit):
    words = [0] * BANKS
    for branch, size in enumerate(conv_ring_words(rows, unit)):
        words[branch % BANKS] += size
    return words


def conv_fits(rows, unit, length):
    return max(conv_bank_words(rows, unit)) <= length


# -----------------------------------------------------------------------------
# Queue entry
# -----------------------------------------------------------------------------

class QueuedCell:
    __slots__ = ("pipe", "code", "begin", "block_start", "load", "branch",
                 "seen", "wait")

    def __init__(self, pipe, code):
        self.pipe = pipe
        self.code = code
        self.begin = False
        self.block_start = False
        self.load = False
        self.branch = 0
        self.seen = False
        self.wait = 0


class PendingMerge:
    __slots__ = ("bank", "age")

    def __init__(self, bank):
        self.bank = bank
        self.age = 0


# -----------------------------------------------------------------------------
# Pipe state common to both modes
# -----------------------------------------------------------------------------

class Pipe:
    def __init__(self, index, owner):
        self.index = index
        self.owner = owner
        self.accepting = False
        self.stopped = False
        self.interval_stalls = 0
        self.interval_reads = 0
        self.intervals = []
        self.total_stalls = 0
        self.total_reads = 0

    def count_read(self):
        self.interval_reads += 1
        self.total_reads += 1

    def count_stall(self):
        self.interval_stalls += 1
        self.total_stalls += 1

    def close_interval(self):
        top = self.owner
        stalls = min(self.interval_stalls, COUNT_MAX)
        reads = min(self.interval_reads, COUNT_MAX)
        top.block_stalls[self.index] = stalls
        top.block_reads[self.index] = reads
        top.status |= P0_BLOCK_DONE << self.index
        self.intervals.append((self.interval_stalls, self.interval_reads))
        self.interval_stalls = 0
        self.interval_reads = 0


class OffPipe(Pipe):
    mode = MODE_OFF


# -----------------------------------------------------------------------------
# Block mode
# -----------------------------------------------------------------------------

class BlockPipe(Pipe):
    mode = MODE_BLOCK

    def __init__(self, index, owner, rows, cols, base, length):
        super().__init__(index, owner)
        self.rows = rows
        self.cols = cols
        self.half_cols = ceil_div(cols, 2)
        self.buffer_words = block_buffer_words(rows, cols)
        self.block_cells = rows * cols
        self.base = base
        self.fits = block_fits(rows, cols, length)
        self.begin()

    def begin(self):
        self.write_buffer = 0
        self.write_cell = 0
        self.staging = 0
        self.unread = [None, None]
        self.ready = deque()
        self.read_cell = 0

    def address(self, buffer, row, col):
        return (self.base + buffer * self.buffer_words
                + (row >> 3) * self.half_cols + (col >> 1))

    # Writer

    def restart(self):
        if self.write_cell:
            self.owner.status |= P0_ABANDON << self.index
            self.write_cell = 0

    def write_blocked(self, carried_read):
        col = self.write_cell % self.cols
        if not (col & 1 or col == self.cols - 1):
            return False
        done = self.unread[self.write_buffer]
        if done is None:
            return False
        if carried_read and self.ready[0] == self.write_buffer:
            done += 1
        row = self.write_cell // self.cols
        last_col = min(col | 1, self.cols - 1)
        return done <= last_col * self.rows + row

    def write(self, code):
        row, col = divmod(self.write_cell, self.cols)
        if col & 1 == 0:
            self.staging = code
            if col == self.cols - 1:
                self.owner.write_word(row & 7, self.address(self.write_buffer, row, col), code)
        else:
            self.owner.write_word(row & 7, self.address(self.write_buffer, row, col),
                                  self.staging | code << 16)
        self.write_cell += 1
        if self.write_cell == self.block_cells:
            assert self.unread[self.write_buffer] is None
            self.unread[self.write_buffer] = 0
            self.ready.append(self.write_buffer)
            self.write_buffer ^= 1
            self.write_cell = 0

    # Reader

    def read_bank(self):
        return (self.read_cell % self.rows) & 7

    def read(self):
        buffer = self.ready[0]
        col, row = divmod(self.read_cell, self.rows)
        word = self.owner.read_word(row & 7, self.address(buffer, row, col))
        code = word >> 16 if col & 1 else word & 0xFFFF
        self.owner.deliver(self.index, code, self.read_cell == 0)
        self.count_read()
        self.read_cell += 1
        self.unread[buffer] = self.read_cell
        if self.read_cell == self.block_cells:
            self.unread[buffer] = None
            self.ready.popleft()
            self.read_cell = 0
            self.close_interval()


# -----------------------------------------------------------------------------
# Convolutional mode
# -----------------------------------------------------------------------------

class ConvPipe(Pipe):
    mode = MODE_CONV

    def __init__(self, index, owner, rows, unit, base, length):
        super().__init__(index, owner)
        self.rows = rows
        self.unit = unit
        self.delay = [(rows - 1 - r) * unit for r in range(rows)]
        self.slots = [d + 2 for d in self.delay]
        self.ring_base = [0] * rows
        self.ring_over = [False] * rows
        filled = [0] * BANKS
        for branch, size in enumerate(conv_ring_words(rows, unit)):
            bank = branch % BANKS
            self.ring_base[branch] = base + filled[bank]
            filled[bank] += size
            self.ring_over[branch] = filled[bank] > length
        self.fits = not any(self.ring_over)
        self.begin(0)

    def begin(self, branch):
        self.branch = branch
        self.offset = [0] * self.rows
        self.visits = [0] * self.rows
        self.reached = [False] * self.rows
        self.interval_stalls = 0
        self.interval_reads = 0

    def read_bank(self):
        branch = self.branch
        return None if branch == self.rows - 1 else branch & 7

    # Returns the bank of the merge read, or None.
    def visit(self, code):
        top = self.owner
        branch = self.branch
        self.branch = branch + 1 if branch + 1 < self.rows else 0
        if not self.reached[branch]:
            self.reached[branch] = True
            if self.ring_over[branch] and top.check_capacity:
                self.stopped = True
                top.status |= P0_CAPACITY << self.index
        if self.stopped:
            return None
        if branch == self.rows - 1:
            top.deliver(self.index, code, False)
            return None

        bank = branch & 7
        slots = self.slots[branch]
        offset = self.offset[branch]
        self.count_read()
        source = offset + 2 if offset + 2 < slots else offset + 2 - slots
        word = top.read_word(bank, self.ring_base[branch] + (source >> 1))
        if self.visits[branch] >= self.delay[branch]:
            top.deliver(self.index, word >> 16 if source & 1 else word & 0xFFFF, False)
        else:
            self.visits[branch] += 1

        address = self.ring_base[branch] + (offset >> 1)
        self.offset[branch] = offset + 1 if offset + 1 < slots else 0
        if offset & 1:
            top.write_word(bank, address, top.read_word(bank, address) & 0xFFFF | code << 16)
            return bank
        top.write_word(bank, address, code)
        return None


# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

class MolfettaTdi:
    def __init__(self, rows_max=ROWS_DEFAULT, keep_data=True, check_capacity=True):
        assert 64 <= rows_max <= 128
        self.rows_max = rows_max
        self.keep_data = keep_data
        self.check_capacity = check_capacity
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.cycle = 0
        self.output = []
        self.input_stalls = 0
        self.grants = 0

        # registers
        self.mode = [MODE_OFF, MODE_OFF]
        self.rows = [8, 8]
        self.cols = [2, 2]
        self.unit = [1, 1]
        self.split = 256
        self.merge_lag = 1      # held for software, sets no timing
        self.status = 0
        self.irq_en = 0
        self.commit = False
        self.shadow_ctrl = 0
        self.shadow_sched = [0] * SCHED_ENTRIES
        self.block_stalls = [0, 0]
        self.block_reads = [0, 0]
        self.frame_cells = 0
        self.frame_symbols = 0

        # demapper
        self.active_sched = [0] * SCHED_ENTRIES
        self.frame_flags = 0
        self.in_frame = False
        self.cell_index = 0
        self.entry = 0
        self.first_kept = [True, True]
        self.cell_count = 0
        self.symbol_count = 0

        # issue stage
        self.queue = deque()
        self.merges = []
        self.merge_cycles = [0] * (MERGE_LAST + 1)
        self.turn = 0
        self.pipes = [OffPipe(0, self), OffPipe(1, self)]

        # Timing-only runs skip the banks, so that rings over capacity can
        # still be timed with the capacity check off.
        if not keep_data:
            self.read_word = lambda bank, address: 0
            self.write_word = lambda bank, address, word: None

    # -------------------------------------------------------------------------
    # Banks and output
    # -------------------------------------------------------------------------

    def read_word(self, bank, address):
        assert 0 <= address < BANK_WORDS
        return self.banks[bank][address]

    def write_word(self, bank, address, word):
        assert 0 <= address < BANK_WORDS
        self.banks[bank][address] = word

    def deliver(self, pipe, code, block_start):
        if self.keep_data:
            out_i, out_q = decompress(code)
            self.output.append((pipe, out_i, out_q, block_start))

    @property
    def irq(self):
        return bool(self.status & self.irq_en)

    def pipe_range(self, pipe):
        if pipe == 0:
            return 0, self.split
        return self.split, BANK_WORDS - self.split

    # -------------------------------------------------------------------------
    # APB
    # -------------------------------------------------------------------------

    def apb_read(self, addr):
        offset = addr & 0xFFC
        if SCHED0 <= offset < SCHED0 + 4 * SCHED_ENTRIES:
            return self.shadow_sched[(offset - SCHED0) >> 2], False
        values = {
            ID:              ID_VALUE,
            PARAM:           self.rows_max | FIFO_DEPTH << 8,
            P0_MODE:         self.mode[0],
            P0_ROWS:         self.rows[0],
            P0_COLS:         self.cols[0],
            P0_UNIT:         self.unit[0],
            P1_MODE:         self.mode[1],
            P1_ROWS:         self.rows[1],
            P1_COLS:         self.cols[1],
            P1_UNIT:         self.unit[1],
            SPLIT:           self.split,
            MERGE_LAG:       self.merge_lag,
            STATUS:          self.status,
            IRQ_EN:          self.irq_en,
            COMMIT:          int(self.commit),
            FRAME_CTRL:      self.shadow_ctrl,
            P0_BLOCK_STALLS: self.block_stalls[0],
            P0_BLOCK_READS:  self.block_reads[0],
            P1_BLOCK_STALLS: self.block_stalls[1],
            P1_BLOCK_READS:  self.block_reads[1],
            FRAME_CELLS:     self.frame_cells,
            FRAME_SYMBOLS:   self.frame_symbols,
        }
        if offset not in values:
            return 0, True
        return values[offset], False

    # Returns pslverr.
    def apb_write(self, addr, data, strb=0xF):
        offset = addr & 0xFFC
        old, error = self.apb_read(offset)
        if error:
            return True
        mask = 0
        for byte in range(4):
            if strb >> byte & 1:
                mask |= 0xFF << 8 * byte
        value = (old & ~mask | data & mask) & 0xFFFFFFFF

        if SCHED0 <= offset < SCHED0 + 4 * SCHED_ENTRIES:
            if self.commit:
                return True
            self.shadow_sched[(offset - SCHED0) >> 2] = value & 0x7FFFFFFF
            return False

        if offset in (P0_MODE, P1_MODE):
            pipe = (offset - P0_MODE) >> 4
            mode = value & 3
            if mode == 3:
                return True
            if mode != self.mode[pipe]:
                self.mode[pipe] = mode
                self.set_mode(pipe)
            return False

        if offset in (P0_ROWS, P0_COLS, P0_UNIT, P1_ROWS, P1_COLS, P1_UNIT):
            pipe = (offset - P0_MODE) >> 4
            field = offset & 0xF
            if self.mode[pipe] != MODE_OFF:
                return True
            if field == 0x4:
                if not 8 <= value & 0xFF <= self.rows_max:
                    return True
                self.rows[pipe] = value & 0xFF
            elif field == 0x8:
                if not 2 <= value & 0x1FF <= 511:
                    return True
                self.cols[pipe] = value & 0x1FF
            else:
                if not 1 <= value & 0xFF <= 255:
                    return True
                self.unit[pipe] = value & 0xFF
            return False

        if offset in (SPLIT, MERGE_LAG):
            if self.mode != [MODE_OFF, MODE_OFF]:
                return True
            if offset == SPLIT:
                if value & 0x3FF > BANK_WORDS:
                    return True
                self.split = value & 0x3FF
            else:
                if not 1 <= value & 7 <= 4:
                    return True
                self.merge_lag = value & 7
            return False

        if offset == STATUS:
            self.status &= ~(data & mask & 0xFF)
            return False
        if offset == IRQ_EN:
            self.irq_en = value & 0xFF
            return False
        if offset == COMMIT:
            if data & mask & 2:
                self.commit = False
            elif data & mask & 1:
                self.commit = True
            return False
        if offset == FRAME_CTRL:
            if self.commit:
                return True
            branches = (value >> 8 & 0x7F, value >> 16 & 0x7F)
            if any(branches[p] >= self.rows[p] for p in (0, 1)):
                return True
            self.shadow_ctrl = value & 0x7F7F0F
            return False

        # Read-only registers ignore writes.
        return False

    def set_mode(self, pipe):
        base, length = self.pipe_range(pipe)
        mode = self.mode[pipe]
        if mode == MODE_BLOCK:
            state = BlockPipe(pipe, self, self.rows[pipe], self.cols[pipe], base, length)
            if not state.fits and self.check_capacity:
                self.status |= P0_CAPACITY << pipe
                state.stopped = True
        elif mode == MODE_CONV:
            state = ConvPipe(pipe, self, self.rows[pipe], self.unit[pipe], base, length)
        else:
            state = OffPipe(pipe, self)
        self.pipes[pipe] = state
        self.queue = deque(cell for cell in self.queue if cell.pipe != pipe)

    # -------------------------------------------------------------------------
    # Demapper and compressor
    # -------------------------------------------------------------------------

    def accept(self, i, q, csi, sym_start, frame_start):
        if frame_start:
            self.frame_cells = self.cell_count
            self.frame_symbols = self.symbol_count
            self.cell_count = 0
            self.symbol_count = 0
            if self.commit:
                self.active_sched = list(self.shadow_sched)
                self.frame_flags = self.shadow_ctrl
                self.commit = False
                self.status |= SWAP
            else:
                self.frame_flags = 0
                self.status |= NO_COMMIT
            self.in_frame = True
            self.cell_index = 0
            self.entry = 0
            self.first_kept = [True, True]
        elif self.cell_index < 0xFFFF:
            self.cell_index += 1
        self.cell_count = min(self.cell_count + 1, 0xFFFF)
        if sym_start:
            self.symbol_count = min(self.symbol_count + 1, 0xFFFF)
        if not self.in_frame:
            return

        # Schedule lookup, one entry step a cell
        pipe = None
        index = self.cell_index
        if self.entry < SCHED_ENTRIES:
            entry = self.active_sched[self.entry]
            start = entry & 0xFFFF
            length = entry >> 16 & 0x3FFF
            if length:
                if start <= index < start + length:
                    pipe = entry >> 30 & 1
                if index >= start + length - 1:
                    self.entry += 1
        if pipe is None:
            return

        # Frame control on the first kept cell of the pipe
        state = self.pipes[pipe]
        first = self.first_kept[pipe]
        self.first_kept[pipe] = False
        flags = self.frame_flags if first else 0
        block_start = bool(flags >> pipe & 1)
        load = bool(flags >> (2 + pipe) & 1)
        branch = flags >> (8 + 8 * pipe) & 0x7F
        if state.mode == MODE_OFF or state.stopped:
            return
        cell = QueuedCell(pipe, compress(i, q, csi) if self.keep_data else 0)
        if not state.accepting:
            if not block_start:
                return
            state.accepting = True
            cell.begin = True
        cell.block_start = block_start
        if state.mode == MODE_CONV and load and branch < state.rows:
            cell.load = True
            cell.branch = branch
        self.queue.append(cell)

    # -------------------------------------------------------------------------
    # Issue stage
    # -------------------------------------------------------------------------

    # One cell_clk cycle. The issue stage works on the queue as it stood at
    # the start of the cycle, so a cell accepted now is granted next cycle at
    # the earliest. Returns in_ready.
    #
    # A register write (addr, data, strb) given here takes effect in the same
    # cycle as the cell, after it. A frame start in that cycle still sees the
    # commit as it stood, so a cancel there comes too late and a commit there
    # waits for the next frame start.
    def step(self, cell=None, write=None):
        ready = len(self.queue) < QUEUE_DEPTH
        self.issue()
        if cell is not None:
            if ready:
                self.accept(*cell)
            else:
                self.input_stalls += 1
        if write is not None:
            self.apb_write(*write)
        self.cycle += 1
        return ready

    # Merge reads go one a cycle, in cycles 1 to MERGE_LAST after their
    # cells' own reads, the oldest first that is not in the bank of the read
    # tried in that cycle. One that reaches MERGE_LAST goes whatever the read,
    # and a read in its bank stalls.
    def issue(self):
        merges = self.merges
        for merge in merges:
            merge.age += 1
        held = merges[0].bank if merges and merges[0].age == MERGE_LAST else None

        read_bank, merge_bank = self.grant(held)

        for index, merge in enumerate(merges):
            if merge.age == MERGE_LAST or merge.bank != read_bank:
                del merges[index]
                self.merge_cycles[merge.age] += 1
                break
        if merge_bank is not None:
            merges.append(PendingMerge(merge_bank))

    # Returns the bank of the read issued or tried, and the bank of the merge
    # that the grant starts, each None when there is none.
    def grant(self, held):
        queue = self.queue
        if queue:
            head = queue[0]
            pipe = self.pipes[head.pipe]
            if not head.seen:
                head.seen = True
                self.head_arrives(head, pipe)
            if head.wait:
                head.wait -= 1
            elif pipe.mode == MODE_CONV:
                if pipe.stopped:
                    queue.popleft()
                    return None, None
                bank = pipe.read_bank()
                if bank is not None and bank == held:
                    pipe.count_stall()
                    return bank, None
                queue.popleft()
                self.grants += 1
                return bank, pipe.visit(head.code)
            elif pipe.mode == MODE_BLOCK:
                carried = bool(pipe.ready)
                if not pipe.write_blocked(carried):
                    bank = pipe.read_bank() if carried else None
                    if bank is not None and bank == held:
                        pipe.count_stall()
                        return bank, None
                    queue.popleft()
                    self.grants += 1
                    if carried:
                        pipe.read()
                    pipe.write(head.code)
                    return bank, None
            else:
                queue.popleft()
                return None, None

        # No cell to grant, so block pipes read in turn
        for pipe in (self.pipes[self.turn], self.pipes[self.turn ^ 1]):
            if pipe.mode == MODE_BLOCK and pipe.ready:
                bank = pipe.read_bank()
                if bank == held:
                    pipe.count_stall()
                    return bank, None
                self.grants += 1
                pipe.read()
                self.turn = pipe.index ^ 1
                return bank, None
        return None, None

    def head_arrives(self, head, pipe):
        if pipe.mode == MODE_CONV:
            if head.begin:
                pipe.begin(head.branch if head.load else 0)
            else:
                if head.block_start:
                    pipe.close_interval()
                if head.load:
                    pipe.branch = head.branch
            # Every load waits the bound, because a walk that lands away from
            # the commutator also waits for the pipe's writes in flight.
            if head.load:
                head.wait = max(head.branch, LOAD_WAIT_MIN)
        elif pipe.mode == MODE_BLOCK:
            if head.begin:
                pipe.begin()
            elif head.block_start:
                pipe.restart()

    def idle(self):
        return not self.queue and not any(
            p.mode == MODE_BLOCK and p.ready for p in self.pipes)


# -----------------------------------------------------------------------------
# Stimulus helpers
# -----------------------------------------------------------------------------

# Offers each cell until it is taken. idle_cycles(), when given, is called
# before each cell and returns the number of cycles with in_valid low.
def feed(model, cells, idle_cycles=None):
    for cell in cells:
        if idle_cycles is not None:
            for _ in range(idle_cycles()):
                model.step(None)
        while not model.step(cell):
            pass


def drain(model, limit=1 << 20):
    for _ in range(limit):
        if model.idle():
            return
        model.step(None)
    raise RuntimeError("model did not drain")

.. ===========================================================================
.. specification.rst
.. Molfetta-TDI functional and physical specification
.. ===========================================================================

============================================
Molfetta-TDI pipe demapper and deinterleaver
============================================

1. Design
=========

Molfetta-TDI takes the cells of one OFDM frame from the frequency
deinterleaver, keeps the cells of the data pipe and of its common pipe,
compresses them, time-deinterleaves each pipe through eight SRAM banks and
delivers the cells to frame reassembly in the decoder's clock domain.

The block is one flat level, ``molfetta_tdi``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports and registers are given in
the interface description (doc/interface.rst). This document gives the
function, the timing of the data path, the clocks and resets, and the
floorplan.

The sizing parameter is ``ROWS``, the largest number of rows or branches of
either pipe. It is a parameter of the top level. Its value and the way it was
chosen are given in section 9.

2. Data path
============

The data path is, in order of the data:

1. the demapper, which counts the cells of the frame and keeps those that the
   active frame schedule assigns to pipe 0 (the data pipe) or pipe 1 (the
   common pipe);
2. the compressor, which scales each cell by its channel state and packs it
   into a 16-bit code;
3. an eight-entry input queue;
4. the issue stage, which holds the arbitration loop and grants one cell a
   cycle, with the bank read that the cell carries;
5. the address stage, which reads the row table and forms the read and write
   addresses;
6. eight banks, each a macro with its write registers, its read address
   register and its read-capture register;
7. the read mux, the half select and the bypass of the zero-delay branch;
8. the decompressor;
9. a 32-entry asynchronous FIFO into the fec_clk domain, and the output
   register.

2.1 Frame schedule and demapper
-------------------------------

A frame begins with the cell that carries ``in_frame_start``. Its cell index
is 0, and every later accepted cell increments the index (16 bits, held at
65,535). The schedule has 32 entries. Entry *e* holds a start index, a length
and a pipe. Entries are used from entry 0 upward, and the first entry with a
length of 0 ends the list. Starts must ascend and subslices must not overlap.
A cell whose index lies in ``[START, START + LEN)`` of the current entry is
kept and tagged with that entry's pipe. Every other cell is dropped. A
schedule that breaks these rules drops cells but never corrupts a bank.

The schedule is double-buffered. Software writes the shadow table and the
shadow frame control, then writes COMMIT. At the next accepted cell that
carries ``in_frame_start``, the shadow is copied to the active table, the
commit is cleared and STATUS.SWAP is set. That cell already uses the new
table. A frame start with no commit pending keeps the active table, sets
STATUS.NO_COMMIT and treats the active frame-control flags as zero for that
frame. The swap and its status bits take effect when the frame-start cell
passes the demapper, which output back-pressure can delay after its
acceptance. A COMMIT that arrives before then applies to that frame. A shadow
write between a commit and its swap completes with ``pslverr`` and has no
effect.

Software can cancel a pending commit by writing COMMIT with bit 1 set. The
commit is then cleared, the shadow is free for writes again, and the next
frame start keeps the active table and sets STATUS.NO_COMMIT. A commit that
misses its frame start (it arrives just after it) would otherwise be applied
at the following frame start, so software that finds the commit late cancels
it, writes the next frame's table and commits again. A cancel in the cycle
in which a frame-start cell passes the demapper comes too late: the swap
takes place and the cancel has no effect. A cancel with no commit pending has
no effect.

The frame control gives, for each pipe, a block-start flag, a load-branch
flag and a start branch. These act on the first kept cell of the pipe in the
frame. If the pipe has no cell in that frame, they have no effect.

The demapper also counts ``in_sym_start`` markers. FRAME_CELLS and
FRAME_SYMBOLS hold the counts of the frame that ended at the last frame
start.

2.2 Compressor and cell code
----------------------------

The compressor forms, for each kept cell with inputs I, Q (12-bit two's
complement) and C (8-bit unsigned channel state):

.. code-block:: none

   PI = (I * C) >>> 8          12-bit signed, floor division
   PQ = (Q * C) >>> 8
   E  = the least e in 0..3 with both (PI >>> 2e) and (PQ >>> 2e) in [-64, 63]
   code[15:14] = E
   code[13:7]  = (PI >>> 2E)[6:0]
   code[6:0]   = (PQ >>> 2E)[6:0]

The decompressor returns ``out_i = sext(code[13:7]) << 2E`` and
``out_q = sext(code[6:0]) << 2E``, both 12-bit two's complement. Two codes
share a 32-bit word: the cell at an even column or ring offset in bits 15:0,
the next one in bits 31:16.

2.3 Memory and capacity
-----------------------

Each bank holds 512 words of 32 bits, so the eight banks hold 4,096 words, or
8,192 cells. The requirements' figure of 16,384 cells cannot be held by these
banks in this cell format. It is the need of two 128-row convolutional pipes,
and it is carried as an open question.

The memory is split at the word index SPLIT. Pipe 0 owns words
``[0, SPLIT)`` and pipe 1 owns words ``[SPLIT, 512)`` in every bank. Call the
owned length L\ :sub:`p`. Row or branch *r* of a pipe lives in bank
``r mod 8``, and every row and ring starts on a word boundary, so no word
holds cells of two rows.

The capacity bound of each mode is given per bank, because the rows of one
bank fill it unevenly.

* Block mode needs ``2 * ceil(Nr/8) * ceil(Nc/2) <= Lp``.
* Convolutional mode needs, for every bank b,
  ``sum over r < Nr-1 with r mod 8 = b of ceil((Dr + 2) / 2) <= Lp``.
  Bank 0 holds the longest rings, so it binds.

A block-mode pipe over its bound sets STATUS.P\ *p*\ _CAPACITY when it is
enabled and never writes. A convolutional pipe is checked as the commutator
reaches each branch for the first time: at the first ring that would end
beyond the pipe's range, the status bit is set and the pipe stops writing,
reading and delivering cells, those of the bypass branch included, until its
MODE is written with a new value. No cell is ever written outside the
pipe's range.

2.4 Block mode
--------------

A time-interleaving block has Nr rows (8 to ROWS) and Nc columns (2 to 511).
Cells are written row by row, so cell k of a block is at row ``k div Nc``
and column ``k mod Nc``, and read column by column, row fastest. The pipe's
range holds two buffers of ``ceil(Nr/8) * ceil(Nc/2)`` words per bank, and the
writer fills one while the reader empties the other. The word of cell (r, c)
in its buffer is ``(r div 8) * ceil(Nc/2) + (c div 2)`` in bank ``r mod 8``.

The writer pairs consecutive cells of a row in one staging word per pipe, so
block mode writes whole words and never merges. A lone cell at the end of a
row of odd Nc is written with a zero upper half.

After MODE is set to block, cells of the pipe are dropped until the first
frame whose frame control flags a block start for the pipe. The first kept
cell of that frame is cell 0 of a block. A block that completes starts the
next block with the next cell. At a flagged frame where the current block is
partial, that block is abandoned, STATUS.P\ *p*\ _ABANDON is set, and the
writer restarts at cell 0 in the same buffer. An abandoned block is never
read.

The writer may start a block in a buffer that the reader is still reading.
It then writes a word only after the reader has read every cell of that word.
If a cell would break this rule it waits in the queue, so a reader that falls
behind can stall the input. In a gapless burst of one block-mode pipe the
reader never falls behind, because each written cell carries one read of the
previous block.

The first cell read of every block carries ``out_block_start``.

2.5 Convolutional mode
----------------------

A convolutional pipe has Nr branches (8 to ROWS) and a unit M (1 to 255).
Branch r delays its cells by ``Dr = (Nr - 1 - r) * M`` of its own cells. The
commutator gives each kept cell of the pipe the current branch, then advances
to the next branch, from Nr - 1 back to 0.

Branch r below Nr - 1 owns a ring of ``Dr + 2`` cell slots in
``ceil((Dr + 2) / 2)`` words of bank ``r mod 8``. The rings of one bank lie one
after another from the start of the pipe's range, in branch order. The row
table holds, for each branch, the ring offset *o* of the next write (0 to
Dr + 1) and a primed flag. A visit to branch r:

* reads the cell at ring offset ``(o + 2) mod (Dr + 2)``, which was written
  Dr visits earlier;
* writes the new cell at offset *o*, and advances *o* by one with wrap.

The read delivers a cell only once the branch is primed, that is once the
branch has had Dr visits since the pipe started. Until then the visit writes
and delivers nothing. Branch Nr - 1 has no delay and no ring. Its cells
bypass the banks and join the read pipeline at the mux stage, in order and
with the same latency.

A write to an even offset writes the whole word with a zero upper half, since
the upper slot was read at the previous visit. A write to an odd offset is a
merge: the writer reads the word through port 1, inserts the cell into the
upper half and writes the word through port 0. The merge read is issued in
one of the four cycles after the cell's own read, in a cycle in which the
issue stage does not read that bank (section 2.6). The MERGE_LAG register is
kept in the register map and has no effect on this timing.

The pipe starts at the first kept cell of the first frame after its MODE
write that flags a block start for the pipe, at branch 0, with every branch
unprimed. Its cells before that frame are dropped, and a later flagged frame
does not restart it. A frame that also sets the pipe's load-branch flag
starts at the given start branch instead. At a later frame with the
load-branch flag, the first kept cell of the pipe takes the start branch, and
the commutator goes on from there. A start branch that is not below Nr when
its frame starts is ignored, since FRAME_CTRL is checked against
P\ *p*\ _ROWS only when it is written. The rings keep their contents and
offsets, so the transmitter's commutator position can be taken up at any
frame. A load that moves the commutator waits, once it has reached the
start branch, until every write of the pipe in flight has been presented to
port 0, because it may visit again a branch visited less than eight grants
before. Loading a start branch s takes up to max(s, 8) cycles, during which
the pipe's cells wait in the queue.

In convolutional mode a frame that flags a block start closes the interval
over which the reader's stalls are counted (section 2.7).

2.6 Issue stage and arbitration loop
------------------------------------

Each cycle the issue stage looks at the head of the input queue. A cell of a
convolutional pipe carries the read of its branch (none for the bypass
branch). A cell of a block-mode pipe carries the next read of the block that
its pipe is reading, when one is ready. In a cycle without a cell at the head,
the stage issues a read for a block-mode pipe with a block to read, taking the
pipes in turn. So each pipe's reads keep pace with its writes, and blocks of
two pipes interleave at the output.

A merge waits in the issue stage until a cycle in which the stage does not
read its bank. Each cycle the stage serves at most one waiting merge, the
oldest one whose bank differs from the bank of the read that the stage
issues in that cycle. A read held back for room in the FIFO, a start-branch
walk or the writer issues nothing, so back-pressure does not hold the merges.
Merges are served, and the write pipeline drains, while the stage is stopped
for any reason. A merge that has waited three cycles is served in the fourth
whatever the read. If the read then falls in its bank, nothing is granted,
and the cycle counts as one reader stall for the pipe of the blocked read.
This is the only cause of reader stalls. The loop of next branch or row,
bank decode, compare with the waiting merges' banks, choice of the merge
served and grant closes in one cycle of cell_clk, and the waiting merges are
held in loop flops.

A fixed merge cycle would not meet the limit of section 2.7, because row or
branch r of either pipe lives in bank ``r mod 8``. Two pipes that alternate
at the same branch number, or a block pipe read beside a convolutional pipe,
then put the next read in the merge's bank in most cycles. The reference
model finds no stall under the rule above (section 8).

A grant also needs room in the FIFO for every cell in flight. Cycles lost to
a full FIFO are not reader stalls.

2.7 Stall and read counts
-------------------------

For each pipe the block counts the reads that the reader issues and the
reader stalls. In block mode an interval is the reading of one block, from
its first read to its last. In convolutional mode it runs from one flagged
block start of the pipe to the next. At the end of an interval the counts are
copied to P\ *p*\ _BLOCK_STALLS and P\ *p*\ _BLOCK_READS, and
STATUS.P\ *p*\ _BLOCK_DONE is set. The specification's limit is one stall in
sixteen reads over an interval (62,500 per million).

The reference model gives the rates of section 8 for each mode.

3. Read pipeline and write timing
=================================

The read pipeline is fixed. With the read address presented to the macro in
cycle 0:

.. table:: Read pipeline
   :widths: 10 60

   ======= =====================================================
   cycle   step
   ======= =====================================================
   -2      grant in the issue stage (loop flops)
   -1      row-table read and address forming (address stage)
   0       read address register drives ``addr1``, macro samples at the end
   1       data leaves after the falling edge, captured at the end
   2       eight-way mux and half select, registered at the end
   3       decompressor, registered at the end
   4       FIFO write at the end
   ======= =====================================================

Read latency is five cycles from address issue to the FIFO write, with no
stall after the grant. An assertion in the RTL holds this figure.

All writes leave the address stage through one write pipeline, so port 0
sees at most one write a cycle and no two writes collide. For the cell granted
with its read address in cycle 0, the merge read (if any) is presented in
cycle k, from 1 to 4 as the issue stage serves it, and captured at the end of
cycle k + 1. The merged word is formed in cycle k + 2 and held in the write
pipeline, and the write is presented to port 0 in cycle 7. A whole-word write
is presented in cycle 7 too.

The next read of a written word comes at least eight grants later, because
the visits of one branch and the reads of one word in block mode are at least
eight cycles apart. The write is sampled at the end of cycle 7, before that
read, and the merge read of the next visit, in its cycle 1 at the earliest,
sees it. This is why a merge read is served by cycle 4. A read and a write of
the same word are never sampled at one edge, since the macro's result is then
undefined.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

.. table:: Clocks

   ============== ============= ============ ============ =====================
   clock          port          period       uncertainty  source
   ============== ============= ============ ============ =====================
   cell_clk       ``cell_clk``  12.152 ns    0.365 ns     receiver clock generator
   fec_clk        ``fec_clk``   10.416 ns    0.313 ns     decoder clock generator
   pclk           ``pclk``      20.0 ns      0.600 ns     APB4
   scan_*_clk     each clock    40.0 ns      1.200 ns     tester, shift mode only
   ============== ============= ============ ============ =====================

cell_clk is nine times the 64/7 MHz sample rate of an 8 MHz channel. Setup
uncertainty is 3% of each period and hold uncertainty is 0.05 ns. The three
functional clocks are asynchronous to one another.

4.2 Crossings
-------------

.. table:: Clock-domain crossings

   ======================== ========== ========== ===================================
   signal                   from       to         scheme
   ======================== ========== ========== ===================================
   APB request level        pclk       cell_clk   two-flop synchronizer, held data
   APB acknowledge level    cell_clk   pclk       three-flop synchronizer, held data
   cell_clk reset status    cell_rst_n pclk       two-flop synchronizer
   interrupt                cell_clk   pclk       two-flop synchronizer
   FIFO write pointer       cell_clk   fec_clk    Gray code, four stages
   FIFO read pointer        fec_clk    cell_clk   Gray code, four stages
   FIFO flush request       cell_clk   fec_clk    two-flop synchronizer
   FIFO flush acknowledge   fec_clk    cell_clk   two-flop synchronizer
   ======================== ========== ========== ===================================

The FIFO pointers pass through two stages more than the flush handshake. A
pointer cleared by a reset therefore arrives after the flush request, which
already blocks new offers, so a stale entry is never offered.

The APB answer (read data and error) has no reset and is loaded only while
the acknowledge is low. A cell_clk reset raises the acknowledge, which passes
one stage more than the cell_clk reset status, so pclk sees the reset first.
An access during which pclk has seen the reset is answered with ``pslverr``
high and ``prdata`` 0, and the held answer is not used.

4.3 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in that domain. Another
domain's reset never acts asynchronously. It reaches the domain through the
handshakes of section 4.2 and acts at the domain's own clock edge.

``cell_rst_n`` alone
   Clears the demapper, compressor, queue, issue stage, writer, reader, row
   tables, configuration, schedule tables and the FIFO's write side. Until
   the flush request reaches it, for up to three fec_clk cycles after the
   assertion, the read side goes on offering cells from the FIFO. It
   finishes the transfer that it then offers (``out_valid`` stays high until
   ``out_ready``) and flushes the rest. ``in_ready`` stays low until the read
   side has acknowledged the flush.

``fec_rst_n`` alone
   Clears the FIFO's read side and the output register. The write side
   flushes at its own edge, drops the cells in the FIFO and in the read
   pipeline, and holds ``in_ready`` low and the issue stage stopped until the
   read side is out of reset and has acknowledged. The deinterleaver's state
   is kept, so the cells dropped are lost to the output.

``presetn`` alone
   Clears the APB slave and its side of the handshake. A register access
   already passed to the cell_clk domain completes there, whole, and its
   acknowledge is discarded. A new access waits until that acknowledge has
   been withdrawn.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` is low while the cell_clk domain or the FIFO is in reset or
flushing. ``out_valid`` is low while the fec_clk domain is in reset. An APB
access to a register while the cell_clk domain is in reset completes with
``pslverr`` high and has no effect. An access that starts less than three
pclk cycles before the release may instead wait and complete normally after
it. A request pending when ``cell_rst_n`` is asserted is answered with
``pslverr`` high and no effect within six pclk cycles of the assertion, even
while the reset lasts.

The minimum length of each reset is 80 ns, four pclk periods. Two chains
set it. The pclk synchronizer of the cell_clk reset status has two stages of
20 ns plus one period for the sampling phase, 60 ns. A fec_clk reset raises
the FIFO's read-side acknowledge for as long as it lasts, and the write side
needs up to four cell_clk periods, about 49 ns, to see it and start the
flush. Both fit within 80 ns with margin. The other handshakes are levels
held until they are acknowledged, so they set no minimum of their own.

4.4 Modes
---------

.. table:: Modes

   ======= =========================================================
   mode    conditions
   ======= =========================================================
   func    ``scan_en`` = 0, ``test_mode`` = 0, three functional clocks
   shift   ``scan_en`` = 1, ``test_mode`` = 1, one 25 MHz tester clock on all three clock pins
   ======= =========================================================

In shift mode every flop runs on the tester clock, the clock gates are held
open by ``scan_en``, and ``test_mode`` passes each raw reset pin around its
reset synchronizer so that the tester controls the resets. The three trees
are not balanced to one another, so the shift constraints create the tester
clock once on each pin. No scan chain crosses a clock domain.

5. Port timing
==============

Every input and output is registered at the clock that carries it. The
specification's budgets, measured from the mean clock arrival at the port
registers, are given in doc/interface.rst.

6. Floorplan
============

The derivations below give the sizes from which the floorplan script starts.

6.1 Outline
-----------

Utilization is the standard-cell area plus the macro area over the core
area, on the synthesized netlist, and it starts at 46%. Each macro is
683.1 um by 416.54 um, 0.2845 mm\ :sup:`2`, so the eight take 2.276 mm\
:sup:`2`. The core is then ``(2.276 + A_std) / 0.46`` with the aspect ratio
1.5, where A_std is the synthesized standard-cell area. The outline is fixed
at RTL freeze, with its figures in section 9.

6.2 Macro array
---------------

The eight banks form two columns of four rows, centred in height and set
200 um east of the core's centre (``array_offset`` in flow/setup.tcl). The
macros are not rotated, because their power ring has met4 on its vertical
sides and the met5 straps must cross them. The east column is mirrored about
the vertical axis, so that the port-1 address and control pins of all eight
banks face the column gap. Rows alternate between normal and mirrored about
the horizontal axis, so that the read sides of rows 1 and 2 face one channel,
the write sides of rows 2 and 3 face the next, and the read sides of rows 3
and 4 face the third.

The channels are at least 60 um wide and the column gap about 100 um. The
array is then about ``2 * 683 + 100 = 1,466`` um wide and
``4 * 417 + 3 * 60 = 1,846`` um tall. The column gap holds the loop flops and
each bank's read address register. The west region holds the input
registers, demapper, compressor, writer and row tables, with APB and the
schedule in its north part. The east region holds the read mux,
decompressor, FIFO and output registers, kept against the array's east face.
Nine tenths of the logic lies west of the array: with the array centred, the
west region was about 740 um wide and its north part, where the schedule
table lies, did not route (runs 17 and 18 of the run table); 200 um east of
the centre, the west region is about 940 um wide and the east region about
540 um. The outline does not change.

6.3 Pins
--------

Cell input pins are on the west edge, output stream pins on the east edge,
APB pins on the north edge and test pins on the south edge. ``cell_clk`` and
``cell_rst_n`` are at the southwest corner. Signals route on met1 to met4.

6.4 Power grid
--------------

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, and
the block's supply pins are its met5 straps. Each macro draws 3 mW. The
static drop limit is 3% of the supply on each rail. This block is the only
level, so it takes the whole limit.

7. Clock tree and skew schedule
===============================

cell_clk enters at the southwest corner. A trunk runs north through the west
region to the write channel between rows 2 and 3, then east along that
channel past the column gap to the east region. A clkbuf_16 repeater stands
at the pin and then every 1,000 um. The trunk and its branches are routed on
met3 and met4 at the default width and spacing (a rule of twice both made
global routing restart once for each of its nets, run 23). The trunk reaches the
first repeater in about 1.1 ns and the west junction and the column gap in
about 1.8 ns at the slow corner.

Branch buffers leave the trunk at its junctions: two for the west region, two
for the east region, four along the column gap for the array's channels and
the north margin, one from the pin's repeater along the south margin, and one
beside the first repeater for the row tables and the south of the west
region. Each region is cut into bands of about 250 sinks (150 in the east),
and each band and each scheduled group has a tap buffer on its branch. Below
a tap, the sinks are split in halves across their longer side until a part
holds at most 20 sinks within 120 um, and each part gets a clkbuf_16 leaf at
its middle. Each macro clock pin hangs on its tap through a buffer of its own
beside the macro.

A row-table entry's registers lie in several bit slices, so each clock gate
is cloned: its registers are clustered so that each cluster's box has a
half-perimeter of at most 120 um, and each cluster gets a copy of the gate
(same clock, enable and scan enable) at its middle, which drives it
directly with no tree below. The gates of a band share a tap, which is timed
at the registers behind the gates. Where a tap's loads (leaves and macro
clock buffers) would exceed 0.45 pF by the rectilinear spanning tree of
their positions, they are divided among clkbuf_16 sub-taps below the tap. fec_clk and pclk each get a repeater at the pin and leaves below it in
the same way.

A tap that arrives earlier than its target gets delay buffers ahead of it.
No tap can be made earlier than its branch and leaves allow.

The skew schedule is the file that the clock-tree stage reads
(flow/skew_schedule.tcl). It gives one target latency at the slow corner for
each group, with its reason, and the built tree must put every sink of a
group within 0.25 ns of the target. Every other cell_clk register lies within
0.8 ns of the others, and no sink is later than 4.0 ns.

.. table:: Skew groups

   ================== ============================================ =====================================
   group              sinks                                        reason
   ================== ============================================ =====================================
   macro clock pins   ``clk0`` and ``clk1`` of all banks, with     the write and address registers ride
                      each bank's write and read address registers the macro's tap, so port-0 and port-1
                                                                   pins need no hold fix
   read capture       the capture registers of each bank           data leaves after the falling edge,
                                                                   so the capture must not be earlier
                                                                   than the macro by more than the half
                                                                   cycle's slack
   loop               the issue stage's grant, branch, row, bank   the loop closes on itself, so skew
                      and stall flops                              helps only the paths into and out of it
   ================== ============================================ =====================================

The targets are late arrivals at the slow corner with the 5% derate, on
placement parasitics. They were set from the tree of the third builds
(trial e, described in the run record Clock tree, third builds).

.. table:: Schedule targets

   ================== ========= ======================== ==============================================
   group              target    measured, run 25         basis
   ================== ========= ======================== ==============================================
   macro clock pins   3.65 ns   3.446 to 3.848 ns        the write channel's and north margin's taps;
                                                         the others are padded up to it
   read capture       3.45 ns   3.473 to 3.568 ns        level with the ordinary sinks, 0.2 ns before
                                                         the macro
   loop               3.55 ns   3.466 to 3.522 ns        natural latency of its tap
   other sinks        3.40 ns   3.072 to 4.241 ns        the west taps; the east taps and the gated row
                                                         tables arrive later unpadded
   ================== ========= ======================== ==============================================

The measured ranges are from the clock-tree check on run 25's routed
database with its slow-corner SPEF (the kit's maximum rules). Every group
lies within 0.25 ns of its target. The latest sink, a FIFO register of the
east region at 4.241 ns, and the spread of the other sinks (1.168 ns) miss
the 4.0 ns and 0.8 ns limits.

The offset of a group is its target less the ordinary target. The tables
below give, for each group, the worst setup and hold slack of each class of
paths at its sinks at ss on run 25's extracted parasitics, with the built
tree and with the group's offset taken out (capture and launch at the group
both moved earlier by the offset). They are written by
scripts/schedule_paths.tcl (``make check-schedule``).

.. table:: Macro clock group, offset +0.25 ns (run 25, ns)

   ============================================ ======= ========= ======= =========
   path class                                   setup   without   hold    without
   ============================================ ======= ========= ======= =========
   address and write registers into the macro   9.384   9.384     0.518   0.518
   macro to read capture, half cycle            2.660   2.910     6.147   5.897
   reader and writer into the port registers    -0.967  -1.217    0.767   1.017
   loop to read address                         1.212   0.962     4.181   4.431
   capture to write data (merge)                -0.261  -0.511    4.191   4.441
   ============================================ ======= ========= ======= =========

.. table:: Read capture group, offset +0.05 ns (run 25, ns)

   ============================================ ======= ========= ======= =========
   path class                                   setup   without   hold    without
   ============================================ ======= ========= ======= =========
   macro to read capture, half cycle            2.660   2.610     6.147   6.197
   capture to mux                               3.384   3.434     2.321   2.271
   capture to write data (merge)                -0.261  -0.211    4.191   4.141
   ============================================ ======= ========= ======= =========

.. table:: Loop group, offset +0.15 ns (run 25, ns)

   ============================================ ======= ========= ======= =========
   path class                                   setup   without   hold    without
   ============================================ ======= ========= ======= =========
   arbitration loop                             0.933   0.933     0.989   0.989
   into the loop                                0.164   0.014     1.191   1.341
   out of the loop                              0.521   0.671     1.429   1.279
   loop to read address                         1.212   1.362     4.181   4.031
   ============================================ ======= ========= ======= =========

The macro clock's offset buys the read addresses from the loop 0.25 ns and
costs the paths from the reader and writer into the port registers and the
merge from the capture registers as much. Those two classes fail with or
without it, so the offset stays until they are fixed at their cause (the
setup classes of run 21, classes 5 and 7).

Hold buffers that the schedule causes count against the budget of 8% of
standard-cell area.

8. Reference model results
==========================

The reference model (model/tdi_model.py) is bit-exact for the compressor,
decompressor, demapper and both deinterleaving modes, and it simulates the
issue stage cycle by cycle to give the reader's stall rate. The figures
below come from the stall study run at commit f6cb919, whose command and
workloads the run record Reference model stall rates gives. Each is the
worst interval over the runs of a workload, in reader stalls per million
reads, against the limit of 62,500 (section 2.7). K is the MERGE_LAG value
of the runs.

.. table:: Reader stalls on the reference model

   =============================================================== ====== ==============
   workload                                                        K      worst interval
   =============================================================== ====== ==============
   block mode, one and two pipes, subslices of about 64 cells      1      0
   one convolutional pipe, subslices of about 64 cells             1      0
   one convolutional pipe, idle cycles at the commutator wrap      1 to 4 0
   two convolutional pipes, subslices of about 64 cells            1      0
   convolutional and block pipe, subslices of about 64 cells       1      0
   block pipe read in the idle cycles of a convolutional pipe      1, 4   0
   two convolutional pipes, alternating subslices of 1 to 4 cells  1 to 4 0
   convolutional and block pipe, alternating subslices of 1 to 4   1 to 4 0
   =============================================================== ====== ==============

The two short-subslice workloads counted 321,776,992 reads at Nr from 8 to
123, with M = 1 and 4, gapless, with random gaps and with every periodic gap
pattern of period 1 to 4. The figures are the same at every K. Gapless block
and mixed bursts lose no input cycle.

9. Sizing and freeze
====================

ROWS is set from the first synthesis to come nearest 38,000 cells, within 64
to 128, and no higher than the largest row count at which one convolutional
pipe at M = 1 fits its bank (section 2.3). The settings tried and their cell
counts are recorded in runs/.

The RTL is frozen at commit 1355234, with ROWS = 123. The outline below is
the one that 46% utilization gives on that netlist, and the floorplan keeps
it from then on. A later RTL change needs a reason from a report, a review or
a failing test.

Five changes were made after the freeze, two in the schedule, two in the
register file and its APB side, and one in the issue stage. The shadow table is written a byte at a time with an
enable for each byte of each entry, because its read-modify-write was the
worst setup path of the routed block in run 21. COMMIT gained its cancel bit
(section 2.1) for case S5 of the design review. The register file's write
enables for the schedule, the status clear and the commit controls are
decoded from the write command and the checks of their own addresses. They
had waited for the range checks of every address, the worst setup path of
runs 33 and 34 (run record Register-file write enables). The decode gives
the same values as before. The APB answer is held without a reset and the
acknowledge passes three pclk stages (section 4.2), because a cell_clk reset
could change the answer while pclk sampled it. The issue stage serves each
merge in a cycle in which its bank is free (section 2.6), because a fixed
merge cycle stalled the reader up to 456,079 times per million reads with two
pipes alternating at one-cell subslices. The outline is unchanged.

.. table:: Frozen outline

   ============================== ======================
   figure                         value
   ============================== ======================
   synthesized cells              37,223
   synthesized standard-cell area 367,457 um\ :sup:`2`
   core, width x height           2,938.02 x 1,958.4 um
   die, width x height            2,960.1 x 1,980.16 um
   utilization at the floorplan   45.95%
   ============================== ======================

.. ===========================================================================
.. interface.rst
.. Molfetta-TDI ports, registers and port behaviour
.. ===========================================================================

==========================
Molfetta-TDI interface
==========================

1. Ports
========

All ports are listed below by interface. Each interface is timed to its own
clock, and every input and output is registered at that clock.

.. table:: Ports

   ================== ====== ===== ========== ==============================================
   port               dir    width clock      function
   ================== ====== ===== ========== ==============================================
   cell_clk           in     1     -          cell clock, 82.29 MHz
   cell_rst_n         in     1     -          cell_clk domain reset, active low
   fec_clk            in     1     -          output clock, 96 MHz
   fec_rst_n          in     1     -          fec_clk domain reset, active low
   pclk               in     1     -          APB clock, 50 MHz
   presetn            in     1     -          APB reset, active low
   in_valid           in     1     cell_clk   a cell is offered
   in_ready           out    1     cell_clk   the block accepts the offered cell
   in_i               in     12    cell_clk   in-phase part, two's complement
   in_q               in     12    cell_clk   quadrature part, two's complement
   in_csi             in     8     cell_clk   channel state, unsigned
   in_sym_start       in     1     cell_clk   first cell of an OFDM symbol
   in_frame_start     in     1     cell_clk   first cell of a frame
   out_valid          out    1     fec_clk    a cell is offered
   out_ready          in     1     fec_clk    frame reassembly accepts the cell
   out_pipe           out    1     fec_clk    0 for the data pipe, 1 for the common pipe
   out_i              out    12    fec_clk    in-phase part, two's complement
   out_q              out    12    fec_clk    quadrature part, two's complement
   out_block_start    out    1     fec_clk    first cell read of a block (block mode)
   paddr              in     12    pclk       APB address (byte address, bits 1:0 ignored)
   psel               in     1     pclk       APB select
   penable            in     1     pclk       APB enable
   pwrite             in     1     pclk       APB write
   pwdata             in     32    pclk       APB write data
   pstrb              in     4     pclk       APB byte strobes
   pprot              in     3     pclk       APB protection, not used
   prdata             out    32    pclk       APB read data
   pready             out    1     pclk       APB ready
   pslverr            out    1     pclk       APB error
   irq                out    1     pclk       interrupt, active high level
   scan_en            in     1     shift      scan shift enable
   test_mode          in     1     shift      test mode (reset bypass)
   scan_in            in     8     shift      scan chain inputs
   scan_out           out    8     shift      scan chain outputs
   ================== ====== ===== ========== ==============================================

A transfer takes place on a rising edge where valid and ready are both high.
Once ``out_valid`` is high, it stays high and the data stay stable until the
cell is accepted. ``in_valid`` may be withdrawn freely; a cell that is not
accepted is not taken.

2. Port timing
==============

The budgets below are the specification's, counted from the mean arrival of
the clock at the registers. Minimum delays are 0 ns. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 15 fF.

.. table:: Port budgets

   ============== ========== ============================= ==============
   interface      clock      outside delay, each way       left inside
   ============== ========== ============================= ==============
   cell input     cell_clk   45% of 12.152 ns = 5.468 ns    6.684 ns
   output stream  fec_clk    40% of 10.416 ns = 4.166 ns    6.250 ns
   APB and irq    pclk       40% of 20.0 ns = 8.0 ns        12.0 ns
   test ports     shift      40% of 40.0 ns = 16.0 ns       24.0 ns
   ============== ========== ============================= ==============

3. APB access
=============

APB accesses take at least five pclk cycles, because each one crosses into
the cell_clk domain and back. ``pready`` is low until the access completes.
All registers are 32 bits and word aligned. Writes apply ``pstrb`` byte by
byte. ``pprot`` is accepted and ignored. An access to an address not listed
completes with ``pslverr`` high, reads as 0 and has no effect.

4. Registers
============

The register map is given below. Reset values are those after
``cell_rst_n``.

.. table:: Register map

   ====== ================ ====== =========== ===========================================
   offset name             access reset       fields
   ====== ================ ====== =========== ===========================================
   0x000  ID               RO     0x4D544401  identification
   0x004  PARAM            RO     ROWS        [7:0] ROWS, [15:8] FIFO depth (32)
   0x010  P0_MODE          RW     0           [1:0] 0 off, 1 block, 2 convolutional
   0x014  P0_ROWS          RW     8           [7:0] Nr, 8 to ROWS
   0x018  P0_COLS          RW     2           [8:0] Nc, 2 to 511 (block mode)
   0x01C  P0_UNIT          RW     1           [7:0] M, 1 to 255 (convolutional mode)
   0x020  P1_MODE          RW     0           as P0_MODE
   0x024  P1_ROWS          RW     8           as P0_ROWS
   0x028  P1_COLS          RW     2           as P0_COLS
   0x02C  P1_UNIT          RW     1           as P0_UNIT
   0x030  SPLIT            RW     256         [9:0] first word of pipe 1, 0 to 512
   0x034  MERGE_LAG        RW     1           [2:0] 1 to 4, no effect (kept for software)
   0x040  STATUS           RW1C   0           event bits, below
   0x044  IRQ_EN           RW     0           one enable for each STATUS bit
   0x048  COMMIT           RW     0           write bit 0 = 1 to commit, bit 1 = 1 to cancel; reads 1 while pending
   0x04C  FRAME_CTRL       RW     0           shadow frame control, below
   0x050  P0_BLOCK_STALLS  RO     0           [23:0] reader stalls of the last interval, saturates at 16,777,215
   0x054  P0_BLOCK_READS   RO     0           [23:0] reads of the last interval, saturates at 16,777,215
   0x058  P1_BLOCK_STALLS  RO     0           as P0_BLOCK_STALLS
   0x05C  P1_BLOCK_READS   RO     0           as P0_BLOCK_READS
   0x060  FRAME_CELLS      RO     0           [15:0] cells of the last complete frame, saturates at 65,535
   0x064  FRAME_SYMBOLS    RO     0           [15:0] symbol starts of the last complete frame, saturates at 65,535
   0x100  SCHED0..SCHED31  RW     0           shadow entries at 0x100 + 4e, below
   ====== ================ ====== =========== ===========================================

Fields not listed read 0 and ignore writes. A write of a value outside a
field's range completes with ``pslverr`` and has no effect. The range is
checked on the field as the byte strobes leave it, with the bytes not
strobed keeping their held value. A write to an RO register completes
without ``pslverr`` and has no effect. P\ *p*\ _ROWS,
P\ *p*\ _COLS and P\ *p*\ _UNIT can be written only while that pipe's MODE is
0, and SPLIT and MERGE_LAG only while both MODE registers are 0. A write at
any other time completes with ``pslverr`` and has no effect. A MODE write
with a new value clears the pipe's state (writer, reader, commutator, row
table and capacity flag). A MODE write of the value already held has no
effect. MODE 3 is out of range.

The STATUS bits are set by events and cleared by writing 1.

.. table:: STATUS bits

   ===== ============== =====================================================
   bit   name           set when
   ===== ============== =====================================================
   0     NO_COMMIT      a frame starts with no commit pending
   1     SWAP           the tables swap at a frame start
   2     P0_ABANDON     pipe 0 abandons a partial block at a flagged frame
   3     P1_ABANDON     pipe 1 abandons a partial block
   4     P0_CAPACITY    pipe 0's configuration exceeds its range
   5     P1_CAPACITY    pipe 1's configuration exceeds its range
   6     P0_BLOCK_DONE  pipe 0's stall and read counts are renewed
   7     P1_BLOCK_DONE  pipe 1's stall and read counts are renewed
   ===== ============== =====================================================

``irq`` is high while any STATUS bit and its IRQ_EN bit are both set. It
follows STATUS within five pclk cycles. While ``presetn`` is asserted
``irq`` is low, and it follows STATUS again within five pclk cycles of the
release.

.. table:: FRAME_CTRL fields

   ======= =================== ==================================================
   bits    name                function for the frame that the swap starts
   ======= =================== ==================================================
   0       P0_BLOCK_START      pipe 0's first cell of the frame starts a block
   1       P1_BLOCK_START      the same for pipe 1
   2       P0_LOAD_BRANCH      pipe 0's first cell takes P0_START_BRANCH
   3       P1_LOAD_BRANCH      the same for pipe 1
   14:8    P0_START_BRANCH     branch, below P0_ROWS
   22:16   P1_START_BRANCH     branch, below P1_ROWS
   ======= =================== ==================================================

.. table:: SCHED entry fields

   ======= ======= ==============================================
   bits    name    function
   ======= ======= ==============================================
   15:0    START   cell index of the subslice's first cell
   29:16   LEN     cells in the subslice; 0 ends the list
   30      PIPE    0 data pipe, 1 common pipe
   ======= ======= ==============================================

Reads of SCHED and FRAME_CTRL return the shadow copy.

5. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given
below.

.. table:: Meeting requests

   ====================================== ==============================================================
   case                                   outcome
   ====================================== ==============================================================
   merge and read in one bank and cycle   the read is served and the merge waits, up to three
                                          cycles; a merge that has waited three cycles is served and
                                          the read waits one cycle, counted as a reader stall
   read of a word whose write is in       cannot occur: every write is sampled at least one cycle
   flight                                 before the next read of its word (specification section 3)
   block write into a buffer still read   the cell waits in the queue until the reader has read both
                                          cells of the word
   shadow write during a pending commit   ``pslverr``, no effect; after the swap the shadow is free
   COMMIT while a commit is pending       no effect, no error
   COMMIT with bits 0 and 1 both set      the cancel is taken, bit 0 is ignored
   cancel with no commit pending          no effect, no error
   cancel as a frame-start cell passes    the swap takes place; the cancel has no effect
   the demapper
   frame start with a commit pending      swap at that cell, which already uses the new table
   FIFO full                              the issue stage grants nothing that needs a FIFO slot;
                                          cells wait in the queue, then ``in_ready`` falls
   FIFO empty                             ``out_valid`` stays low
   two pipes' blocks ready to read        read in turn in cycles without input; a cell's own read
                                          goes with the cell, so blocks of two pipes interleave
   cell and APB MODE write in one cycle   the MODE write takes effect first; the cell is judged by
                                          the new mode
   ====================================== ==============================================================

6. Access after a reset
=======================

The first cycle after each reset ends is defined below.

.. table:: First cycle after reset

   ============= ==============================================================
   reset         behaviour at the first edge after release
   ============= ==============================================================
   cell_rst_n    ``in_ready`` is low. It rises once the FIFO handshake has
                 completed, within 12 cell_clk cycles of the release, or of the
                 acceptance of the cell offered at the reset, whichever is
                 later. An APB access waits and then completes normally once
                 the synchronizers have released.
   fec_rst_n     ``out_valid`` is low; cells reach the output once the flush
                 handshake has completed and new cells have been read.
   presetn       ``pready`` is low; an access that starts then waits and is
                 served once the reset synchronizer has released.
   ============= ==============================================================

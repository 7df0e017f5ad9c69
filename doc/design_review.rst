.. ===========================================================================
.. design_review.rst
.. Findings of the plan reviews and their coverage
.. ===========================================================================

=====================
Design review record
=====================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below was worked
through a concrete case. A second set of cases (S1 to S6) came from a later
reading of the plan against the requirements. Cases S7 and S8 came from
tests at the ports and of the crossing structure after layout, and cases V1
to V4 from a review of the merge rule that S7 brought, by a reviewer who saw
only the requirements and the specification. The table gives each case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg.

2. Findings
===========

The findings and their coverage are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Convolutional mode, Nr = 8, M = 1. Branches 5 and 6 share a word, and
       a merge taken from an old capture writes an old cell over a new one.
     - serious
     - Every row and ring starts on a word boundary, so no word holds cells
       of two branches. The second half is merged by its own port-1 read at
       merge time. No capture-register merge.
     - ``conv``: Nr = 8 with M = 1 and with an odd M, every output compared
   * - R2
     - The banks hold 8,192 cells, not the 16,384 of the requirements. Two
       128-row convolutional pipes need 16,256.
     - serious
     - The specification states 8,192 cells and a per-bank bound for each
       mode. A setting over it is flagged and writes nothing. The conflict
       with the requirements is an open question in the README.
     - ``capacity``: largest legal depth of each mode, and a setting over
       the bound
   * - R3
     - The zero-delay branch had a read and a write at a table entry that
       points into the other pipe's range.
     - serious
     - Branch Nr - 1 bypasses the banks and joins the read pipeline at the
       mux stage with the same latency.
     - ``capacity``: bypass with the other pipe's range adjoining
   * - R4
     - One block pipe, 2,048-cell blocks, gapless burst over two blocks.
       The ping-pong buffers leave about one cycle of read slack, so a reader
       stall becomes an input stall.
     - minor
     - Block mode never merges. The writer may enter a buffer still being
       read, word by word behind the reader. The model computes the mixed
       case.
     - ``workload``: ``FIGURE input_stall_cycles``; model stall study
   * - R5
     - A reset's copy in another domain acted asynchronously on live logic,
       withdrew ``out_valid`` and could half-write a register.
     - serious
     - Only a domain's own reset acts asynchronously. Other resets arrive
       through level handshakes and act at the domain's edge. APB held data
       is not reset.
     - ``reset_cell``, ``reset_fec``, ``reset_apb``, ``reset_sweep``
   * - R6
     - The schedule swapped at every frame marker, so a marker during the
       64 APB writes left a half-new table.
     - serious
     - Commit register. Swap at the first marker after a commit. A marker
       without a commit keeps the table and raises NO_COMMIT. A shadow write
       after a commit gets ``pslverr``.
     - ``schedule``
   * - R7
     - One shift clock on three unbalanced trees breaks the port skew limit.
     - serious
     - The shift constraints create the tester clock on each clock pin. No
       chain crosses a domain.
     - sign-off timing in the shift mode at every corner
   * - R8
     - Block mode, Nr = 64, Nc = 30. A short frame or a missing frame start
       shifts every later block.
     - serious
     - The frame control flags block starts. A partial block there is
       abandoned and flagged, and ``out_block_start`` marks each block.
     - ``block``: short frame and missing marker
   * - R9
     - A clock trunk from the array centre puts west and east sinks about
       4.8 mm from the southwest entry, 4.0 to 4.6 ns.
     - serious
     - The trunk runs north through the west region, then east along the
       write channel. About 3.4 mm, 2.6 ns.
     - clock-tree stage and the insertion and skew script
   * - R10
     - SRAM pin transition limit of 0.04 ns that no cell meets, and a macro
       offset that made every port-0 pin a hold fix.
     - serious
     - A register beside each pin, a run-time view without the limit and an
       SDC limit in its place, listed as macro pins. Macro pins start at the
       ordinary latency.
     - placed timing and transition report; hold-buffer area script
   * - R11
     - Macro pin sides misread. ``addr1`` has pins on three sides.
     - minor
     - Floorplan taken from the LEF, east column mirrored about the vertical
       axis.
     - floorplan check script, placement runs and the layout picture
   * - S1
     - One convolutional pipe, Nr = 128, M = 1, fits the 8,192 cells, but
       bank 0 needs more than its 512 words. Two pipes at about 90 rows each
       overflow their share of bank 0 too.
     - serious
     - The bound is stated and checked per bank in words, spare slots and
       rounding included. ROWS is kept at or below the largest row count
       that one pipe at M = 1 fits.
     - ``capacity``; model capacity table
   * - S2
     - Nr = 64 with 1,000 pipe cells a frame. A receiver that starts at a
       frame whose first cell is branch 40 starts at branch 0 and stays
       scrambled.
     - serious
     - The frame control carries a load-branch flag and a start branch for
       each pipe, taken at the first cell of the pipe in the frame.
     - ``branch``
   * - S3
     - Two block pipes share the reader. While one long block is read the
       other pipe's buffers fill, and the input stalls for over 1,200 cycles.
     - serious
     - Each cell carries a read of its own pipe's previous block. Idle cycles
       serve the block pipes in turn, and blocks interleave at the output.
     - ``shared``; model stall study
   * - S4
     - A cell_clk reset clears the write pointer of an empty FIFO, the
       pointer arrives before the flush request, and a stale entry is
       offered and must be held.
     - serious
     - The pointers cross through two stages more than the flush request,
       which blocks new offers once it arrives.
     - ``reset_cell`` and ``reset_sweep``; FIFO scratch test of the case
   * - S5
     - Software writes the table of frame n and commits just after frame
       start n. The commit waits for frame start n + 1 and applies the
       table to the wrong frame, and nothing can withdraw it.
     - serious
     - COMMIT bit 1 cancels a pending commit and frees the shadow. Software
       that finds its commit late cancels it, writes the next frame's table
       and commits again. A cancel in the cycle in which the frame-start
       cell passes the demapper has no effect.
     - ``cancel``, with a cancel placed in the cycle of the frame-start
       cell; model test of the cancel
   * - S6
     - A convolutional pipe is reset in traffic and configured again. Its
       rings still hold cells from before the reset, and a branch that
       reads before its ring has filled delivers one of them.
     - serious
     - Settled by the primed rule of the specification. Every branch starts
       unprimed and delivers only after Dr visits since the pipe started,
       so each cell it reads was written after the restart.
     - ``reset_cell`` and ``reset_sweep``: cell_rst_n alone and with the
       other resets in mixed traffic, the convolutional pipe configured
       again, and every later output compared with the model
   * - S7
     - Two convolutional pipes, Nr = 12, M = 1, one-cell subslices that
       alternate the pipes, gapless. A merge claimed its bank exactly
       MERGE_LAG cycles after its cell's read, and the other pipe's read at
       the same branch number fell in that bank: 456,079 reader stalls per
       million reads, and the input stalled. Every MERGE_LAG meets some
       legal schedule, and a block pipe read beside a convolutional pipe
       does the same.
     - serious
     - A merge waits for a cycle in which its bank is not read, one served
       a cycle, and is served in its fourth cycle at the latest. Every
       write reaches port 0 in cycle 7. MERGE_LAG has no effect.
     - ``workload``: 32 stall phases of two pipe pairs, subslices of one to
       four cells, every MERGE_LAG; model stall study
   * - S8
     - A register read is answered, and cell_rst_n falls as pclk loads
       ``prdata`` and ``pslverr``. The reset cleared the held answer while
       its qualifier stayed high, so pclk could sample bits in transition.
     - serious
     - The answer has no reset. The acknowledge passes three pclk stages,
       one more than the reset status, and an access during which pclk saw
       the reset ends with ``pslverr`` and ``prdata`` 0.
     - crossings check (the acknowledge declared with three stages);
       ``reset_cell``: a read cut by cell_rst_n at each phase of its
       handshake
   * - V1
     - A start-branch load jumps back to a branch visited less than eight
       grants before. Its read and its merge read miss the write still in
       flight, or meet it at one edge.
     - serious
     - Settled by the design: a load that moves the commutator waits until
       every write of its pipe in flight has been presented to port 0. The
       specification, section 2.5, now states it.
     - ``branch``: gapless pipes loaded just behind and just ahead of their
       commutators
   * - V2
     - Two convolutional pipes, Nr = 8, M = 2, one-cell subslices, the FIFO
       full with one cell taken every 5 fec_clk cycles. The head read held
       back for FIFO room kept the previous cell's merge from its bank until
       the merge fell due, which then stalled that read: 0.36 stalls per
       read.
     - serious
     - A read held back for FIFO room, a walk or the writer takes no bank
       from the merges.
     - ``conv``: the case above at one cell every 5 and every 4 fec_clk
       cycles
   * - V3
     - The grant of one cycle depends on which merge the previous cycle
       served, so the arbitration loop runs through the waiting merges.
     - minor
     - The waiting merges are held in loop flops, which the loop group of
       the clock schedule holds, and their choice is part of the loop that
       closes in one cycle.
     - timing of the loop group at placement and after routing
   * - V4
     - fec_rst_n stops the issue stage for about seven cycles with merges
       waiting. If they were not served, their writes would go out without
       the lower half.
     - minor
     - Merges are served and the write pipeline drains while the stage is
       stopped, as the specification now states.
     - ``reset_fec`` and ``reset_sweep``: every later output compared with
       the model

.. ===========================================================================
.. integration.rst
.. Molfetta-TDI hand-off datasheet for chip integration
.. ===========================================================================

==================================
Molfetta-TDI integration datasheet
==================================

1. Block
========

``molfetta_tdi`` is the pipe demapper and time deinterleaver of the receiver.
It takes cells from the frequency deinterleaver at cell_clk, keeps the cells
of the data pipe and its common pipe, deinterleaves them through eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` banks and offers them to frame
reassembly at fec_clk. Software reaches it over APB at pclk, with the
registers of the interface description, section 4. It is one flat level in
sky130hd, placed as a hard block.

The hand-off folder is built by ``make views-handoff`` from the release
run's final database. Nothing in it is edited by hand. It contains the files
below.

.. table:: Hand-off files

   =================================== ==================================================
   file                                content
   =================================== ==================================================
   ``molfetta_tdi.gds``                layout, SRAM and standard cells included
   ``molfetta_tdi.lef``                abstract: outline, pins, obstructions
   ``molfetta_tdi.v``                  netlist without supply pins, fill and taps
   ``molfetta_tdi_pg.v``               netlist with supply pins, every instance
   ``molfetta_tdi_<corner>.spef``      parasitics of the routed block (slow, typical, fast)
   ``molfetta_tdi_<corner>.lib``       timing model for max paths (slow, typical, fast)
   ``molfetta_tdi_<corner>_early.lib`` timing model for min paths (slow, typical, fast)
   ``molfetta_tdi_func.sdc``           constraints of the functional mode
   ``molfetta_tdi_shift.sdc``          constraints of scan shift
   =================================== ==================================================

The corners are slow (ss, 100 C, 1.60 V), typical (tt, 25 C, 1.80 V) and
fast (ff, -40 C, 1.95 V). Each SPEF is extracted with the kit's OpenRCX rules
for its corner (maximum, nominal and minimum). The SDC files are written by
OpenSTA from the project's constraints with every value resolved, and they
source nothing. Their port delays refer to the mean clock arrival over
each clock's registers through ``-reference_pin`` on the register clock pin
nearest that mean, so they apply to the netlist and not to the timing model.

The figures in this datasheet are from run 25, the release run (release
1.0), which built the block and ran sign-off from a clean copy of the
repository. A figure that run 25 did not produce is given from run 21 and
names that run.

2. Outline and pins
===================

The die is 2,960.1 um wide and 1,980.16 um tall (5.861 mm\ :sup:`2`), with
the core inset by 11.04 um on every side. Signal routing inside uses met1 to met4. The abstract obstructs li1
and met1 to met4 over the whole outline, so the chip routes over the block
on met5 only, between the supply straps.

The pins are placed on the edges as listed below. The met3 pins are 0.3 um
wide and 0.8 um deep, except ``cell_clk`` and ``cell_rst_n``, which are 2 um
wide and 0.3 um deep. The met2 pins are 0.14 um wide and 0.485 um deep.

.. table:: Pin placement

   ========= ===== =============================================================== ======================
   edge      layer ports                                                           position
   ========= ===== =============================================================== ======================
   west      met3  ``cell_clk``, ``cell_rst_n``                                    y = 30.9 and 41.1 um
   west      met3  ``in_*`` (cell input), ``in_ready``                             y = 979 to 1,051 um
   east      met3  ``fec_clk``, ``fec_rst_n``, ``out_*``, ``out_ready``            y = 938 to 998 um
   north     met2  ``pclk``, ``presetn``, APB, ``irq``                             x = 738 to 945 um
   south     met2  ``scan_in``                                                     x = 62 to 78 um
   south     met2  ``scan_en``, ``test_mode``, ``scan_out``                        x = 1,469 to 1,490 um
   ========= ===== =============================================================== ======================

``cell_clk`` enters at the southwest corner, where the block's scripted
trunk starts with a repeater at the pin. The chip's cell_clk source must
therefore reach the west edge 30.9 um above the block's bottom edge.

The supply pins are the block's horizontal met5 straps, 1.6 um wide on a
27.2 um pitch across the full core width, alternating ``VDD`` and ``VSS``.
The chip grid connects to them from met5 or with vias from a
higher layer where the chip has one.

3. Clocks
=========

The three functional clocks are asynchronous to one another and have no
phase relation. Their figures are given below.

.. table:: Clocks

   ========== ============ ============= ================== ============================================
   clock      period       frequency     setup uncertainty  mean register latency (run 25)
   ========== ============ ============= ================== ============================================
   cell_clk   12.152 ns    82.29 MHz     0.365 ns           3.333 ns (ss), 1.874 ns (tt), 1.233 ns (ff)
   fec_clk    10.416 ns    96.0 MHz      0.313 ns           1.068 ns (ss), 0.602 ns (tt), 0.403 ns (ff)
   pclk       20.0 ns      50.0 MHz      0.600 ns           1.205 ns (ss), 0.666 ns (tt), 0.440 ns (ff)
   ========== ============ ============= ================== ============================================

Hold uncertainty is 0.05 ns on every clock. In scan shift one tester clock
of 40 ns is applied to all three clock pins. The clock ports are undriven
in the timing model, so the chip's own clock buffering is timed at the
chip.

Inside the block, cell_clk runs from the repeater at its pin along a
scripted trunk with branches, taps and leaf buffers. The trunk and its
branches are routed on met3 and met4 at the default width and spacing. Each
clock gate of the row tables is cloned per cluster of its registers (at most
120 um of half-perimeter), and each copy drives its cluster directly, with
no tree below it; the registers stay where the placer put them. Tap nets
whose load would exceed 0.45 pF are divided among sub-taps. fec_clk and
pclk each have a repeater at the pin and leaves below it.

Every path between clock domains goes through one of the crossings below.
Each is bounded by a maximum delay of one receiving period, with clock
latency ignored, and has no hold relation. Between cell_clk and fec_clk the
bound is the fec_clk period in both directions.

.. table:: Crossings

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

Each port is timed to the clock of its interface only (interface
description, section 1), so the chip must drive and sample it in that
domain.

4. Resets
=========

Each domain has an active-low reset of its own. It is asserted
asynchronously and released through a two-flop synchronizer in its domain,
so the chip may release it at any time. Every reset must be held low for at
least 80 ns, four pclk periods, with all three clocks running. The resets
and what each clears are listed below.

.. table:: Resets

   ============== =========== ===========================================================
   reset          domain      clears
   ============== =========== ===========================================================
   ``cell_rst_n`` cell_clk    demapper, compressor, queue, issue stage, writer, reader,
                              row tables, configuration, schedule tables and the FIFO's
                              write side
   ``fec_rst_n``  fec_clk     the FIFO's read side and the output register
   ``presetn``    pclk        the APB slave and its side of the request handshake
   ============== =========== ===========================================================

A reset of one domain reaches the others only through the handshakes of
section 3, at their own clock edges. The registers read after
``cell_rst_n`` hold the reset values of the interface description, section
4. An APB access to a register while the cell_clk domain is in reset
completes with ``pslverr`` high and has no effect. An access that starts
less than three pclk cycles before the release may instead wait and
complete normally after it. After ``presetn``, ``pready`` stays low until
the synchronizer has released, and an access then completes normally.

5. Output to frame reassembly
=============================

5.1 Handshake
-------------

A cell is transferred on a rising edge of fec_clk where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it stays high and
``out_pipe``, ``out_i``, ``out_q`` and ``out_block_start`` stay stable until
the cell is accepted. ``out_ready`` may be held low for any time. Cells back
up into the FIFO and then into the input queue, and ``in_ready`` falls when
the queue is full. No cell is dropped for back-pressure.

.. table:: Output ports

   =================== ===== ========================================================
   port                width function
   =================== ===== ========================================================
   ``out_valid``       1     a cell is offered
   ``out_ready``       1     frame reassembly accepts the cell
   ``out_pipe``        1     0 for the data pipe, 1 for the common pipe
   ``out_i``           12    in-phase part, two's complement
   ``out_q``           12    quadrature part, two's complement
   ``out_block_start`` 1     first cell read of a block (block mode only)
   =================== ===== ========================================================

5.2 Order of cells
------------------

Each pipe's cells leave in deinterleaved order. The cells of the two pipes
are not separated in time. A cell's own read goes with the cell, and in
cycles without input the block reads a block-mode pipe's next block, taking
the pipes in turn. Frame reassembly must therefore sort the stream by
``out_pipe``, and blocks of the two pipes may interleave cell by cell. In
block mode the first cell read of every block carries ``out_block_start``,
and a block abandoned at a flagged frame is never read. In convolutional
mode ``out_block_start`` stays low.

The pipes that a frame's cells belong to are set by the schedule that
software commits before the frame. A frame that starts with no commit
pending keeps the previous schedule and sets STATUS.NO_COMMIT. Writing
COMMIT with bit 1 set cancels a pending commit. Software that commits too
late for a frame start can therefore cancel the commit, write the next
frame's schedule and commit again.

A convolutional branch delivers cells only once it is primed, after Dr of
its own visits since the pipe started (Dr is the branch's delay, section
2.5 of the specification). Until then each visit writes its cell and
delivers nothing, so the first cells of a newly started pipe come from the
zero-delay branch alone, and the output rate of the pipe builds up until
branch 0, whose delay (Nr - 1) x M is the longest, is primed after
Nr x (Nr - 1) x M cells of the pipe. Frame reassembly must not count on one output cell for
each input cell while any branch is unprimed.

5.3 Latency and FIFO
--------------------

Read latency is five cell_clk cycles from the address issue to the FIFO
write, without stalls. The FIFO holds 32 cells and crosses into fec_clk with
Gray pointers through four synchronizer stages, which a written cell waits
for before it is offered. The FIFO depth is also readable in PARAM bits
15:8.

5.4 Through each reset
----------------------

The output during each reset is given below.

.. table:: Output through reset

   ============== ======================================================================
   reset          output behaviour
   ============== ======================================================================
   ``cell_rst_n`` Until the flush request reaches it, for up to three fec_clk cycles
                  after the assertion, the read side goes on offering cells from the
                  FIFO. It finishes the transfer that it then offers (``out_valid``
                  stays high until ``out_ready``) and flushes the rest. No further
                  cell is offered until new cells have been read after the reset.
   ``fec_rst_n``  ``out_valid`` is low during the reset and after it until the flush
                  handshake has completed and new cells have been read. The cells in
                  the FIFO and the read pipeline are dropped and lost to the output.
                  The deinterleaver's state is kept.
   ``presetn``    No effect on the output.
   ============== ======================================================================

6. Scan
=======

The block has eight scan chains, each within one clock domain, with their
own ``scan_in`` and ``scan_out`` bits. Scan shift needs ``scan_en`` and
``test_mode`` at 1 and one 25 MHz tester clock on all three clock pins. ``scan_en`` holds the clock gates open. ``test_mode`` passes each raw
reset pin around its synchronizer, so the tester drives the resets directly.
In functional mode both must be tied or driven to 0.

.. table:: Scan chains (run 25)

   ======== ========== ======
   chain    domain     flops
   ======== ========== ======
   0 to 5   cell_clk   1,454 each
   6        fec_clk    68
   7        pclk       92
   ======== ========== ======

Shift through all eight chains of the final netlist was simulated without a
mismatch (run 25, scan-shift). The shift constraints are in
``molfetta_tdi_shift.sdc``.

7. Power
========

The supply is a single 1.8 V domain on ``VDD`` and ``VSS``, fed only from the
met5 straps. The figures below are from sign-off of run 25, at tt with the
switching activity of the testbench's workload.

.. table:: Power (run 25, tt, workload activity)

   ======================= ==========
   part                    power
   ======================= ==========
   total                   125.4 mW
   SRAM macros             60.5 mW
   clock network           24.2 mW
   registers               26.0 mW
   combinational logic     14.7 mW
   leakage                 0.14 mW
   ======================= ==========

The static drop inside the block in run 25 is 0.038 % of the supply
(0.68 mV, at ``u_bank7.u_sram`` on ``VDD`` and at ``u_bank5.u_sram`` on
``VSS``) against the limit of 3 % on each rail. It is measured with ideal
supplies at the block's met5 pins. A drop in the chip's grid adds to it, so
the chip's budget must leave the block its share of the 3 % at the met5
straps.

8. Timing model
===============

8.1 Basis
---------

The Liberty models are written by OpenSTA from the routed block at each
corner, in a session with only that corner's cell library loaded, with the
SPEF of that corner and the functional constraints. The clock ports are
undriven when the model is written, so the clock arcs start at the pin. Each
input constraint is taken with the input driven by
``sky130_fd_sc_hd__buf_4``, and each output delay is a table in the load.

The model as OpenSTA writes it carries none of sign-off's on-chip variation
derates (5 % on cells and wires, 10 % on the SRAM, whose view is typical
only). The hand-off flow therefore compares each port's setup, hold and
clock-to-output in the model with flat timing of the routed block under the
same SPEF and constraints, and moves each arc by the gap where the model is
optimistic, plus 5 ps. The late and early clock-to-output go into two files,
since one Liberty arc cannot hold both.

8.2 Use
-------

For each corner the chip reads ``molfetta_tdi_<corner>.lib`` for max paths
and ``molfetta_tdi_<corner>_early.lib`` for min paths, for example
``read_liberty -corner ff -max molfetta_tdi_fast.lib`` and
``read_liberty -corner ff -min molfetta_tdi_fast_early.lib``. Each corner
must be read in its own corner of the analysis, never together with another
corner's model. The arcs already hold the block's own variation, so the
chip's derates should leave the model's arcs out to avoid counting it twice.

Ports without arcs are ``scan_en`` and ``test_mode``, which are constant in
functional mode, and ``paddr[1:0]``, ``pprot`` and ``pwdata[31]``, which
have no load in the netlist.

8.3 Accuracy
------------

The check of the model (``make check-timing-model``, part of ``make
signoff``) fails when any figure of a model is optimistic against flat timing
by more than 10 ps. In run 25 all 659 figures of each of the three models
were 5 ps pessimistic after the margins, and up to 1.21 ns optimistic before
them (run record "Timing model against flat timing", section 6). The
largest margins that the hand-off flow added are given below.

.. table:: Largest margins added to the models (run 25, ns)

   ======== ====== ===== ============ ============
   model    setup  hold  output late  output early
   ======== ====== ===== ============ ============
   slow     1.216  0.266 0.427        0.427
   typical  0.676  0.147 0.232        0.232
   fast     0.447  0.100 0.151        0.151
   ======== ====== ===== ============ ============

The model's port timing at the slow corner is
given below, for the worst bit of each port and either edge. Setup and hold
are times before and after a rising edge at the clock pin, and the outputs
are delays from that edge into 15 fF. The test ports are timed in
functional mode, against the clock of their chain.

.. table:: Model port timing (run 25, slow, ns)

   =================== ========= ====== ====== ============ ============
   port                clock     setup  hold   output late  output early
   =================== ========= ====== ====== ============ ============
   ``in_valid``        cell_clk  0.195  2.018  -            -
   ``in_i``            cell_clk  0.033  1.523  -            -
   ``in_q``            cell_clk  0.012  1.568  -            -
   ``in_csi``          cell_clk  -0.192 1.681  -            -
   ``in_sym_start``    cell_clk  0.011  1.496  -            -
   ``in_frame_start``  cell_clk  -0.111 1.539  -            -
   ``in_ready``        cell_clk  -      -      4.829        4.318
   ``out_valid``       fec_clk   -      -      2.701        2.370
   ``out_pipe``        fec_clk   -      -      2.614        2.283
   ``out_i``           fec_clk   -      -      2.715        2.164
   ``out_q``           fec_clk   -      -      2.646        2.167
   ``out_block_start`` fec_clk   -      -      2.594        2.246
   ``out_ready``       fec_clk   4.150  -0.146 -            -
   ``psel``            pclk      2.978  0.152  -            -
   ``penable``         pclk      2.417  0.302  -            -
   ``pwrite``          pclk      0.121  0.510  -            -
   ``paddr``           pclk      0.187  0.533  -            -
   ``pwdata``          pclk      0.185  0.570  -            -
   ``pstrb``           pclk      0.193  0.502  -            -
   ``prdata``          pclk      -      -      2.856        2.070
   ``pready``          pclk      -      -      2.636        2.374
   ``pslverr``         pclk      -      -      2.616        2.330
   ``irq``             pclk      -      -      2.708        2.323
   ``cell_rst_n``      cell_clk  -      2.240  -            -
   ``cell_rst_n``      pclk      3.155  -      -            -
   ``fec_rst_n``       fec_clk   1.283  0.320  -            -
   ``presetn``         pclk      1.455  0.387  -            -
   ``scan_in``         cell_clk  -1.100 2.733  -            -
   ``scan_in``         fec_clk   2.157  -1.493 -            -
   ``scan_in``         pclk      0.553  0.160  -            -
   ``scan_out``        cell_clk  -      -      8.871        6.314
   ``scan_out``        fec_clk   -      -      5.570        4.487
   ``scan_out``        pclk      -      -      6.027        5.217
   =================== ========= ====== ====== ============ ============

No path from a port passes through an SRAM in run 25, so no figure of the
model rests on the SRAM's typical-only view.

9. Not checked
==============

The following was not checked for this hand-off:

* the model at other input slews than that of ``sky130_fd_sc_hd__buf_4``,
  and at other loads than 15 fF (its margins were measured at these);
* the model with a real driver at a clock pin. The figures assume an ideal
  edge at the pin. With ``sky130_fd_sc_hd__buf_4`` at ``fec_clk``, as
  sign-off drives it, the latency inside was about 1 ns longer at ss (run
  21, not measured again in run 25), so the chip's clock must reach each
  pin with a sharp edge;
* the shift mode, which has no model;
* pin access to the abstract from a chip-level router;
* a chip-level drop added to the block's own;
* the block at any corner other than the three above, and the SRAM at any
  corner other than typical.

The block is not signed off. Sign-off of run 25 ends in FAIL, with 24
checks passed, and its misses are listed below. Every hold check meets in
both modes at all three corners (worst 0.025 ns at ff), and DRC, LVS and
routing pass.

.. table:: Sign-off misses (run 25)

   =========== ======= ==================================================================
   check       status  miss
   =========== ======= ==================================================================
   slack       open    setup at ss in func -0.967 ns, 51 of 20,722 endpoints, 4.56 ns in
                       all (worst ``u_regs.split[1]`` to ``u_bank4.rd_addr_q[6]``)
   electrical  open    slew over 0.75 ns on 3,092 pins at ss, 367 at tt and 2 at ff
                       (worst ``channel_buf_294/A``, 2.23 ns at ss), in both modes
   electrical  open    capacitance over the limit on 4 pins at ss, 2 at tt and 2 at ff
                       (worst ``u_bank2.u_sram/dout1[12]``, 192.2 fF against 27.56 fF)
   clocks      open    clock-pin slew 931.39 ps at tt against 150 ps, 2,684 of 8,884
                       pins, in both modes (worst a ``u_row_table1`` entry register)
   antenna     open    124 nets over the antenna ratio (worst ``_03521_`` on met3,
                       1022.11 against 400)
   record      fail    a pending row of the run table no longer fails and must be
                       removed
   =========== ======= ==================================================================

The setup misses are internal to the block and do not appear in the model's
port arcs.

.. ===========================================================================
.. register_decode.rst
.. The register file's write enables, decoded apart from write_ok
.. ===========================================================================

==============================================
Register-file write enables (setup at status)
==============================================

Runs 33 and 34 missed setup at ss in func on one path family alone:
run 33 by -0.029 ns (``u_regs.sched_strb[0]`` to ``u_regs.status[6]``),
run 34 by -0.0185 ns (``u_regs.cap_addr[8]`` to ``u_regs.status[6]``,
the only endpoint below zero; the next were the schedule's shadow bits,
``u_schedule.shadow[572]`` at +0.043 ns, ``shadow[36]`` and
``shadow[571]`` at +0.052 ns). Run 34's ECO had repaired with 0.10 ns of
setup margin, and ``status[6]`` was the one endpoint that the repair left
short of it (+0.067 ns on the detailed route's wires).

1. The path
===========

Sign-off's report of run 34 (``timing/func/ss_100C_1v60/setup.rpt``,
``u_regs.status[6]``), abridged:

.. code-block:: none

   3.2025 ^ u_regs.cap_addr[8]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
   4.3706 v u_regs.cap_addr[8]$_DFFE_PP_/Q
   ...      address decode: nor2, nand2, nor3, two wire buffers, nand2, nor2,
            two buffers, inv, nand3, a21oi
   9.7635 v _34854_/X (sky130_fd_sc_hd__or4_4)            1.2824
  10.1039 ^ _34855_/Y (sky130_fd_sc_hd__nor3_4)
  10.8867 v _34861_/Y (sky130_fd_sc_hd__nand2_8)           write_ok
  ...      fanout buffers, the status clear (inv, nand3, o21ai, nand2)
  14.0653 v u_regs.status[6]$_DFF_PN0_/D
  14.0468   data required time (capture on west_9, 0.39 ns before the launch)
  -0.0185   slack (VIOLATED)

The shadow bits' paths share the same first 10.9 ns, as far as
``_34861_``, and then spread through the schedule's entry select to
about 600 registers.

2. Cause
========

``write_ok`` in ``rtl/tdi_regs.sv`` is the write command (execute state,
a write) and the two results of the address check, ``known`` and
``refused``. ``refused`` is a case over the whole address with a range
check of the merged write data for each configuration register; its
value is ready only after the address decode and every comparison, at
10.9 ns of a 12.152 ns period. Every write enable took ``write_ok``:
the schedule's ``sched_write`` (the high-fanout one), the status clear,
``commit_set`` and ``commit_cancel``. Yet the status and commit registers
are always known and never refused, and the schedule page is refused
only while a commit is pending; for those addresses the wide case adds
nothing but depth.

3. Fix (commit d9bd7e2)
=======================

``write_cmd`` is the execute-state write. ``sched_write``, the status
clear and the commit controls are decoded from ``write_cmd`` and the
checks of their own addresses (``frame_refused``, the two start-row
comparisons, is now a signal of its own and serves both the frame
control write and the case). ``write_ok`` still enables the
configuration registers, whose own checks it carries, and
``ack_slverr`` still takes ``known`` and ``refused``.

The new module gives the same values as the old one:
``runs/register_decode_equiv.sh`` (Yosys ``equiv_make``,
``equiv_simple -seq 3``, ``equiv_induct -seq 3`` of the module at
d9bd7e2's parent against the present one) proves all 467 compared
signals equal, and with ``BAD=1`` it plants a dropped pending-commit term
in the new ``sched_write`` and fails on ``sched_write``. The bench,
coverage and mutants ran in CI on d9bd7e2 and passed. Synthesis: 37,156
cells (run 34: 37,127).

4. Result
=========

Run 35 is ``make -k -j2 THREADS=8 signoff`` in a clean clone of d9bd7e2,
in a build folder that began empty. Each stage's functional slack below
is read from its saved database by the same scripts as for runs 31 and
33 (the functional SDC as sign-off reads it, test controls at 0; the
placement estimate at placement and after the clock tree, the global
routes at global routing).

.. table:: Functional setup at ss, cell_clk, run 33 and run 35

   ============= =============== ===============
   stage         run 33 WNS/TNS  run 35 WNS/TNS
   ============= =============== ===============
   place         -0.22 / -8.37   -0.05 / -0.12
   clock tree    -0.07 / -0.10   +0.02 / 0.00
   global route  -0.04 / -0.14   +0.08 / 0.00
   ============= =============== ===============

In both runs the worst endpoints of these estimates are the reader's
registers (address entries, ring bases, delays: ``u_reader.delay_q[29]``
first at run 33's global routing, ``u_reader.addr_entry_q[7]`` at run
35's); the register file's paths were
not among run 33's ten worst at any of them, and reached the top only on
the extracted wires. So these stages show the new netlist as a whole, not
the register file alone. At global routing the register file appears
once among run 35's ten worst, ``u_regs.p1_cols[8]`` (+0.12 ns), a
configuration register that still takes ``write_ok``.

5. Detailed routing of run 35
=============================

Run 35's first detailed route converged far more slowly than run 33's on
the same stage script: markers after each pass (``DRT-0199``) and the
pass times read from ``8_detail_route.log``.

.. table:: Detailed routing, markers after each pass

   ====== ================ ================
   pass   run 33           run 35
   ====== ================ ================
   0      55,933 (8.5 min) 59,599 (11.4 min)
   4      862 (2.0 min)    2,880 (6.5 min)
   8      21               737 (5.8 min)
   10     12               287
   12     0 (last pass)    133 (11.3 min)
   15     -                81
   20     -                48
   30     -                10 (last pass)
   ====== ================ ================

Run 35's detailed route ran to the last pass that the stage allows and
ended with 10 markers after about 2 h 50 min (run 33: 44 min). The ECO
stage takes up every signal wire and routes the block again, so those
markers do not reach the final layout; the stage's database served the
ECO's extraction, which read -0.111 ns of setup and +0.035 ns of hold.

Run 35's first passes shared the machine with trials on the other cores,
so their times are not comparable; the later passes are, and they took 4
to 13 minutes each against under one minute. Of the 287 markers written
after pass 10 (``8_route_drc.rpt-10.rpt``), 195 lie in one window of 60 x
35 um at x 540 to 600 um, y 1,185 to 1,220 um in the west region, mostly
met1 shorts and spacing between signal nets there: the 24-bit interval
counts from the reader (``int_reads``, ``int_stalls``) into the register
file's block registers, the register file's read mux and the demapper's
cell count. The cells there fill 41 to 52% of the area, and guides of 20
to 32 nets cross some of its 6.9 um gcells on met1. After pass 20, 45 of
the 48 markers lay in x 564 to 591 um, y 1,185 to 1,215 um, 35 of them on
met1, most beside the via stacks of two met4 supply straps (VSS at x 566.6
to 568.2 um, VDD at 580.2 to 581.8 um), which take met2 and met3 pads
down to every rail; 11 of them touch one net, ``net6439``. The cells
there do not stand out by their pins: counted per 10 um square on the
global-routing database, the square at x 570, y 1,200 um holds 42 signal
pins (114 um2 of cells), while run 35's densest squares hold up to 72 and
run 33's up to 63. So the markers come from wires that pass through
rather than from the cells' own pins. Run 33's placement had no such
spot; why run 35's routes crowd there was not found in this session.

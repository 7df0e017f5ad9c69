.. ===========================================================================
.. port_hold.rst
.. Hold on the input ports: the flow against sign-off
.. ===========================================================================

========================================
Hold on the input ports (run 30)
========================================

1. The miss
===========

Runs 29 and 30 (commits 92ca3e1 and f269bb3) both ended with hold at
-0.008 ns at ff, in func and shift, on 9 paths from ``in_csi`` to the
demapper's skid registers, with the same figure to the picosecond. Run
30's ECO repaired hold with a margin of 0.05 ns and reported every
endpoint met, so its repair never saw these paths.

2. Cause
========

Every port budget in the SDC is set against ``at_mean_arrival``, which
names the register nearest the clock's mean arrival as the reference pin.
Which register that is depends on the corners loaded and on the
parasitics. Each was read from run 30's final database (``9_final.odb``)
in sessions of their own, outside the chain, and set against sign-off's
report (``timing/func/ff_n40C_1v95/hold.rpt``):

.. table:: in_csi[2] to u_demapper.skid_cell[2], hold at ff (ns)

   ===================================== ======================================== ======= =======
   session                               reference register                       early   hold
                                                                                  arrival slack
   ===================================== ======================================== ======= =======
   sign-off, ff alone, its own SPEF      u_row_table1.g_entry[101] entry_q[8]     1.102   -0.008
   fast alone, hand-off fast SPEF        u_row_table0.g_entry[26] entry_q[1]      1.000   -0.110
   slow and fast, as in the flow         u_bank5.wr_data_q[24]                    1.313   +0.203
   ===================================== ======================================== ======= =======

The capture side was the same in all three (1.229 ns at the skid
register's clock pin). With both corners loaded, ``at_mean_arrival`` takes
the register nearest the mean at every corner at once, a macro-clock
register 0.2 ns later at ff than sign-off's choice, so every stage of the
flow timed the inputs' hold 0.2 ns easier than sign-off. A trial that
picked the reference per corner (the late corner's register for the max
budgets, the early corner's for the min budgets) gave -0.110 ns on the
hand-off SPEF, not sign-off's -0.008 ns: registers near the mean differ by
0.1 ns in early arrival, and which one is nearest follows the extraction.
The reference cannot be matched from inside the flow.

3. Fix
======

The flow times the inputs' early budgets earlier than sign-off: with
``::port_hold_margin`` set, the functional SDC sets the ``-min`` input
delay of the cell_clk, fec_clk and pclk data inputs to minus that margin
instead of 0. The flow's repair stages set it (``read_constraints`` in
``flow/setup.tcl``, the tree stage's post-tree SDC and the ECO stage) to
``flow_port_hold_margin``, 0.35 ns, which covers the 0.31 ns between the
latest and the earliest reference above. Sign-off, the hand-off views and
the project's own check scripts never set it, so their constraints are
unchanged. On run 30's final database in a two-corner session the path
then reads -0.147 ns of hold (+0.203 ns without the margin), and the worst
hold endpoint of the session -0.279 ns, which the repair stages now mend;
the inputs' setup slack at ss stays above 4 ns. No chain run has been made
with the margin, so the hold buffers it adds and sign-off's figure with
them are not measured.

4. Run 31, up to global routing
===============================

Run 31 (commit 069a3a6, ``make -k -j2 THREADS=8 detail-route`` from a
clean clone) carries the margin. Placement, which repairs no hold, read
-0.228 ns of hold at ff (run 30: +0.122 ns): the inputs' paths against
their earlier budget. The tree stage's hold repair put in 93 buffers (run
30: 5) and read +0.051 ns; global routing read +0.056 ns. Sign-off's
figure with these buffers needs a run to sign-off, which has not been
made.

5. Run 32, to sign-off
======================

Run 32 (run 31 carried on with commit 00ec777's ECO stage,
runs/eco_converge.rst, section 13) met hold at sign-off in both modes and
at every corner. The worst was +0.009 ns in shift mode at ff (a FIFO
pointer into its synchronizer); func read +0.054 ns at ff, between reader
registers (run 30: -0.008 ns in both, on the ``in_csi`` paths). The
report's 20 func paths at ff hold no data input; its input ports are the
three resets into their synchronizers. The own hold-area
check counted 220 hold buffers, 0.34% of the standard-cell area (run 30:
0.19%).

.. ===========================================================================
.. clock_tree_third.rst
.. cell_clk, fec_clk and pclk trees rebuilt with leaves and packed gates
.. ===========================================================================

==============================
Clock tree, third builds
==============================

Five builds of the clock-tree stage (trials a to e) on the placed database
of run 21, at four threads, read with placement parasitics at the slow
corner (the clock-tree check with CHECK_SPEF=estimate) and, for clock-pin
slew, at the typical corner. Run 21's own clock-tree database, read the
same way, is the reference. Nothing was routed or extracted.

Cause
=====

In run 21 each tap drove a subtree from the tree builder, three levels of
clkbuf_16, each 0.5 to 0.6 ns at ss:

.. code-block:: none

   clk_tap_west_1/X                       0.383    2.079
   clkbuf_0_clk_tap_west_1_out/X          0.592    2.671
   clkbuf_3_4_0_clk_tap_west_1_out/X      0.594    3.265
   clkbuf_leaf_79_clk_tap_west_1_out/X    0.331    3.597

The row tables' 244 clock gates (sdlclkp_1) sat below such a subtree and
drove two further buffer levels each, since the placer spread the 11
registers of a gate over 200 to 400 um by bit. These were the latest sinks
(4.660 ns on the estimate, 4.678 ns extracted), and the first scan flop of
chains 0 to 3 is such a register, so scan_in[0] to scan_in[3] made the
port-register skew (sign-off: 0.614 ns at u_row_table1.g_entry[81]
entry_q[10], reached from scan_in[0]).

The slew misses at tt came from the tree builder's leaves of 30 sinks within
100 um (150 to 196 ps in every west band) and from the fec_clk tree, whose
root was driven over the wire from the die edge (0.64 ns at the port) and
whose leaves of 7 to 10 sinks spread over about 1 mm (0.36 pF, 523 ps at
u_fec_reset_sync.stage[1] on the estimate).

Fix
===

The tree builder is no longer used. Below each tap the sinks are halved
across their longer side until a part holds at most 20 sinks within 120 um,
and a clkbuf_16 leaf drives each part. With at most 16 sinks within 80 um
(trial b) a tap drove up to 66 leaves and took 1.3 ns. The west bands are
250 sinks and the east bands 150, and the east region gets two branch
buffers of its own.

Each clock gate is now an sdlclkp_4 placed at the middle of its registers,
which are packed round it, and drives them directly. Their taps are timed at
the registers. Hung on the west branches (trial c) they arrived 0.4 ns after
the ordinary sinks; hung on the trunk net itself (trial d) they made every later sink
0.2 ns later. They now take a branch beside the first trunk repeater, fed
from the pin's repeater. fec_clk and pclk get a repeater at the pin and leaves
below it in the same way. Trunk and branch nets carry a non-default rule of
0.6 um width and spacing on met3 and met4. The schedule was lowered to the
built tree.

Results
=======

Figures at the clock-tree stage, placement parasitics, slow corner unless
stated.

.. table:: Run 21 against trial e

   ======================================== ================== ==================
   figure                                   run 21             trial e
   ======================================== ================== ==================
   insertion, latest sink                   4.660 ns           3.875 ns
   skew outside the groups                  1.503 ns           0.666 ns
   macro clock group (target)               3.638 to 4.184     3.562 to 3.875
                                            (3.85)             (3.65)
   read capture group (target)              3.582 to 3.655     3.328 to 3.544
                                            (3.65)             (3.45)
   loop group (target)                      3.541 to 3.633     3.499 to 3.551
                                            (3.60)             (3.55)
   clock-pin slew over 150 ps at tt         2,247 of 8,900     726 of 8,900
   worst clock-pin slew at tt               523 ps (fec_clk)   211 ps (gated)
   cell_clk port-register skew              0.609 ns, 9 over   0.378 ns, 0 over
   cell_clk setup slack after repair        -0.079 ns          +0.050 ns
   cell_clk hold slack at ff after repair   0.055 ns           0.052 ns
   schedule pads                            16                 32
   ======================================== ================== ==================

The clock-tree check passes all seven items on the estimate:

.. code-block:: none

   PASS group/macro_clock            432 sinks, 3.562 to 3.875 ns, worst 0.225 ns from 3.65
   PASS tree/insertion               3.875 ns at u_bank5.wr_data_q[20]$_DFFE_PP_/CLK, shortest 3.203 ns
   PASS tree/skew_others             0.666 ns over 7987 sinks, 3.203 to 3.868 ns

Open
====

The 726 pins still over 150 ps at tt all lie behind row-table gates (up to
211 ps). Legalization moved some gates up to 70 um from their packed
registers (u_row_table1.g_entry[59]: registers over 60 by 66 um, gate beside
them), so these registers should be kept together at placement.

Neither global routing nor extraction was run on this tree, so the margin of
3.875 ns to the 4.0 ns limit at extracted ss is unproven; run 21 showed
about 0.02 ns between the estimate and extraction for its latest sink. The
east taps (3.62 to 3.86 ns unpadded) and the write channel's macro taps set
the latest sinks. The routing of the trunk rule was not tried against
GRT-0183. The port-register skew above is this record's own reading of the
registers on port paths, not sign-off's.

.. ===========================================================================
.. release_first.rst
.. Runs 22 to 24: the first release run and the two before it
.. ===========================================================================

=============================================
Runs 22 to 24, toward release 1.0
=============================================

1. What went in
===============

Each run was ``make -k -j2 signoff`` from a clean clone in a build folder
that began empty, at 8 threads. Against run 21, the checkouts carried:

* the schedule's shadow table written a byte at a time, and the COMMIT
  cancel bit (specification, section 9);
* the wire model fitted per corner to the kit's extraction of run 21
  (runs/rc_calibration.rst), in every stage before extraction, and a
  setup margin of 0.20 ns at global routing for the 0.34 ns that the fit
  still left;
* the clock tree of runs/clock_tree_third.rst (leaves below each tap,
  clock gates at their registers, the lower schedule);
* port registers over their pins and the macros' top edges 1.3 um above
  a tile boundary (runs/capture_placement.rst);
* from run 23, cells of no unit fenced by the registers that they drive
  (runs/regions_fanout.rst).

2. Run 22
=========

Setup repair at placement stopped at -1.925 ns with 2,122 endpoints
failing (RSZ-0062), on paths that crossed the array up to five times. The
cause and its fix are in runs/regions_fanout.rst. The run was left going on
four cores as a check of the later stages, and stopped in global routing
for the reason of run 23.

3. Run 23
=========

Placement reproduced the region trial exactly (-0.141 ns, 172 endpoints),
and the clock-tree stage ended at -0.202 ns at ss and +0.056 ns of hold at
ff on the fitted model. Global routing then met overflow after its 30
congestion iterations, dropped the trunk rule from one net and began 30
iterations again:

.. code-block:: none

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_branch_west_low_out
   [INFO GRT-0102] Start extra iteration 1/30

Run 22 had done the same three times by then (``clk_branch_west_low_out``,
``clk_trunk_pin_out``, ``clk_pad_gated_west_1_0_out5025``). The rule sat on
52 nets, since insert_buffer had copied it from the branches to the
schedule's pad nets, and each round took about 15 minutes, so both runs
were stopped. The trunk and branches now keep the default rule
(flow/cts.tcl); they stay on met3 and met4.

4. Run 24
=========

Without the trunk rule, global routing ended its 30 iterations, but with
2,797 overflows (run 21: 161) and 9.23 m of wire, against 6.68 m in a trial
of the same placement flow with run 21's tree:

.. code-block:: none

   Total          2587260       1059497           40.95%             8 /  8 / 2797
   [INFO GRT-0018] Total wirelength: 9230999 um
   routed: cell_clk slow setup slack -10.798

The clock-tree stage had raised the legalized placement's wire from
4,761,594 um to 5,340,749 um, where the earlier tree raised it by about
0.23 m. The new tree packs each gate's eleven registers round the gate in
two columns, and the row tables then lie in the southwest of the west
region, where 2,299 of the congestion report's 2,452 entries lie
(250 um bins, x below 1,000 um and y below 750 um). The packing moved 2,684
registers away from their data nets' other pins. The run was stopped, and
the gates now keep their registers where the placer put them.

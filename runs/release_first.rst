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

5. Run 25, release 1.0
======================

Run 25 is ``make -k -j2 signoff`` from a clean clone of c2849e3 (release
1.0) in a build folder that began empty, at 8 threads, with no change to
the checkout between stages. Detailed routing ended at 0 markers after 21
passes, 47 minutes. Beside the make run, two sign-off runs were started on
the same checkout once the GDS was written: ``signoff run --record``, which
wrote runs/signoff.csv of this run, and ``signoff run --release``. The
record run rewrote runs/signoff.csv in the checkout before the make run's
own sign-off reached its record check, so that check compared the new
figures and asked for the pending record row to be removed. That is a
fault of running the two together, not of the design; the record row was
removed afterwards.

.. table:: Stages of run 25 (slow setup, fast hold, fitted wire model before extraction)

   ================= ============== =========== ========== ============
   stage             cell_clk setup hold        overflow   DRC markers
   ================= ============== =========== ========== ============
   place             -0.141         +0.123      -          -
   clock tree        -0.042         +0.056      -          -
   global route      -0.994         +0.047      6          -
   detailed route    -              -           -          0
   sign-off, ss/ff   -0.967         +0.025      -          0
   ================= ============== =========== ========== ============

.. code-block:: none

   fail setup/func/ss_100C_1v60: -0.96686 ns (at least 0), u_regs.split[1]$_DFFE_PN0P_/Q to
        u_bank4.rd_addr_q[6]$_DFFE_PP_/D; 51 of 20722 endpoints miss, by 4.56 ns in all
   fail slew/func/tt_025C_1v80: 931.39 ps (at most 150), u_row_table1.g_entry[81].g_used.entry_q[10]$_DFF_PN0_/CLK; 2684 of 8884 pins over
   fail nets: 124 nets break an antenna rule
   PASS  drc          3 of 3 items passed, 1660 s
   PASS  lvs          10 of 10 items passed, 1155 s

The own scripts of run 25: check 23 of 23, scan shift 8 chains and 8,884
flops without a mismatch, reset-xprop 0 unknown of 4,980 samples, hold
buffers 0.26% (156 cells), the timing models within 10 ps at all 659
figures of each corner, the schedule's path tables (specification,
section 7), and check-clock 6 of 8: every group within its window, but
insertion 4.241 ns at ``u_fifo.storage[6][5]`` and skew outside the groups
1.168 ns.

.. table:: Run 21 against run 25, extracted, ss unless stated

   =================================== ================= =================
   figure                              run 21            run 25
   =================================== ================= =================
   setup WNS, func                     -1.742 ns         -0.967 ns
   failing endpoints, TNS              1,162, -1,081 ns  51, -4.56 ns
   hold WNS (ff)                       +0.007 ns         +0.025 ns
   global-routing estimate of setup    -0.562 ns         -0.994 ns
   insertion delay                     4.678 ns          4.241 ns
   skew outside the groups             1.624 ns          1.168 ns
   macro clock group                   3.652 to 4.390    3.446 to 3.848
   port-register skew                  0.614 ns          met
   clock pins over 150 ps (tt)         2,165 (758 ps)    2,684 (931 ps)
   pins over the slew limit            2,364             3,092
   pins over capacitance               28                4
   antenna nets                        133               124
   hold buffers                        0.33%             0.26%
   =================================== ================= =================

The make run's own sign-off ended with two faults of the run besides the
open misses. Its routing check's rule deck, an OpenROAD session of 10 GB,
was killed by the kernel for want of memory while three sign-off runs
shared the machine, and its record check met the csv that the record run
had rewritten:

.. code-block:: none

   error rules openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 374 STEP 5285 ;; see .../routing/tile37.log
   Out of memory: Killed process 9345 (openroad.bin) total-vm:10784428kB, anon-rss:10404028kB
   SIGNOFF FAIL molfetta_tdi (not signed off): 23 passed; failed: routing, record; open: antenna, slack,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The record and release runs passed routing (6 of 6) on the same database.
The ``--release`` run ended as expected with the misses open:

.. code-block:: none

   SIGNOFF FAIL molfetta_tdi (not signed off): 24 passed; failed: antenna, slack, clocks,
   electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Not checked in run 25: the ECO stage (out of the chain), the hand-off SDC
read alone, and flat timing across levels, which does not apply to one
level.

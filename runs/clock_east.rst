.. ===========================================================================
.. clock_east.rst
.. East taps on the trunk, the overloaded east band split
.. ===========================================================================

=====================================
East taps of the cell_clk tree
=====================================

The clock-tree check of run 27's routed database (commit b430649,
``scripts/check_clock_tree.tcl`` on ``8_detail_route.odb`` with its slow
SPEF, run outside the chain) read insertion 4.179 ns against 4.0 and skew
outside the scheduled groups 1.198 ns against 0.8. The macro-clock group
failed too, on its early side (3.363 ns at the south-margin tap
``macro_clock_p0w``, against 3.40), while the read-capture and loop groups
met their windows.

1. Cause
========

The skew is a whole region, not a few sinks: the 7,040 west sinks arrive
at 2.982 to 3.496 ns and the 947 east sinks at 3.758 to 4.179 ns.

.. table:: Sinks outside the groups by arrival, run 27, routed, ss

   ============= ======= =======
   arrival (ns)  west    east
   ============= ======= =======
   2.9 to 3.3    4,873   0
   3.3 to 3.5    2,167   0
   3.7 to 3.9    0       687
   3.9 to 4.0    0       103
   4.1 to 4.2    0       157
   ============= ======= =======

The east taps hung from a branch buffer, ``clk_branch_east_south``, at
the end of three trunk repeaters, and that buffer added 0.478 ns. Of the
six east bands, ``east_6`` spans the write channel: 78 of its 157 sinks
lie north of it and far apart, so its tap drove 23 leaves on 0.411 pF and
took 0.736 ns with a 0.625 ns output slew, against 0.487 ns for a band of
8 leaves. Its sinks were the latest of the block.

.. code-block:: none

   clk_trunk_2            2044, 987    0.551   2.373
   clk_branch_east_south  2685, 985    0.478   2.868
   clk_tap_east_6         2685, 979    0.736   3.609
   clk_leaf_east_6_8      2614, 846    0.535   4.174
   u_fifo.storage[26][22]/CLK                  4.179

2. Fix
======

The east taps hang on the trunk's last net (``clk_trunk_2_out``), which
now reaches the east column from 640 um away without a branch buffer. An
east band whose tap net is estimated at more than 0.30 pF is cut in two by
height, and each half gets a tap on the column; the estimate is the
spanning tree over the band's leaves used for sub-taps. On run 27's
placement the east bands read 0.146 to 0.206 pF and ``east_6`` 0.396 pF,
so only ``east_6`` was cut (``east_7`` holds its northern half).

3. Trial 27e
============

``flow/cts.tcl`` with the change above ran the clock-tree, shift-hold and
global-routing stages on run 27's ``5_place.odb`` at 4 threads. The tree
was read with ``scripts/check_clock_tree.tcl`` on the placement estimate
(``CHECK_SPEF=estimate``), which is not a sign-off figure:

.. table:: Clock-tree stage, placement estimate at ss

   ============================== ================ ================
   item                           run 27           trial 27e
   ============================== ================ ================
   east taps, latest (ns)         3.786 to 4.224   3.618 to 3.703
   insertion (ns)                 4.224            3.885 (macro
                                                   group)
   skew outside the groups (ns)   1.099            0.578
   macro clock group (ns)         3.500 to 3.885   3.500 to 3.885
   read capture group (ns)        3.354 to 3.493   3.354 to 3.493
   loop group (ns)                3.365 to 3.413   3.365 to 3.413
   setup / hold at the stage      +0.020 / +0.059  +0.016 / +0.076
   ============================== ================ ================

At its global-routing stage, timed on the saved database under the
functional SDC as sign-off reads it with the routing estimate at ss, the
trial read setup -0.35 ns (TNS -1.10 ns, worst ``u_bank4.rd_addr_q[8]``)
against run 27's -0.88 ns (TNS -3.74 ns) read the same way, with 20
overflows against 18 and hold +0.077 ns at the stage.

The groups and the west sinks did not move. On run 27's databases the
placement estimate read the skew about 0.1 ns lower than extraction and
the west gated taps 0.11 ns late, so about 0.7 ns of skew is expected
once extracted.

4. Open
=======

* The macro-clock group's early side at ``macro_clock_p0w`` (3.363 ns
  extracted, 3.559 ns mean on the estimate) is not changed by this fix;
  the group spans 0.532 ns extracted against a 0.50 ns window.
* The loop group, within its window in run 28, lay 0.262 ns below its
  target in run 29.

5. Run 29
=========

Run 29 (commit 92ca3e1) carried the change through the chain, with the
region clones of runs/global_route_setup.rst. On its placement no east
band reached 0.30 pF (0.160 to 0.266 pF), so none was cut, and the east
taps read 3.49 to 3.71 ns at the tree stage. Its check-clock on the final
database with the slow hand-off SPEF:

.. code-block:: none

   FAIL group/macro_clock            432 sinks, 3.230 to 3.874 ns, worst 0.420 ns from 3.65
   PASS group/read_capture           264 sinks, 3.402 to 3.542 ns, worst 0.092 ns from 3.45
   FAIL group/loop                   57 sinks, 3.288 to 3.363 ns, worst 0.262 ns from 3.55
   PASS tree/insertion               3.874 ns at u_bank5.wr_data_q[30]$_DFFE_PP_/CLK, shortest 2.878 ns
   PASS tree/skew_others             0.790 ns over 7987 sinks, 2.878 to 3.667 ns

Insertion fell from 4.165 ns (run 28) to 3.874 ns and skew outside the
groups from 1.190 to 0.790 ns, 0.01 ns inside its limit. Sign-off's clock
items all passed (clock-pin slew 137.5 ps at tt, port-register skew
0.392 ns).

6. Groups after run 29
======================

Run 29's final database was read with its slow SPEF against the tree
stage's placement estimate, tap by tap, in sessions of their own outside
the chain. Only the south-margin macro-clock taps and the loop fall early
enough to leave their windows:

.. table:: Run 29, tap means, placement estimate against extraction (ns)

   ================= ===== ========== =========== ===============
   tap               pads  estimate   extracted   change
   ================= ===== ========== =========== ===============
   macro_clock_p0e   4     3.637      3.374       -0.263
   macro_clock_p0w   4     3.559      3.292       -0.267
   macro_clock_p4e   0     3.786      3.655       -0.131
   macro_clock_p4w   0     3.697      3.635       -0.063
   loop              2     3.423      3.320       -0.104
   other group taps  -     -          -           -0.02 to +0.05
   ================= ===== ========== =========== ===============

Most of the loss lies ahead of the pads: the estimate reads the pin's net
at 0.230 pF against 0.166 extracted and the south-margin branch's at 0.348
against 0.285, so ``clk_trunk_pin`` and ``clk_branch_margin_south`` are
0.07 and 0.12 ns faster than the pads were counted against. The pad loop
also stops on the mean alone, with 0.15 ns of tolerance, which left
``macro_clock_p0w``'s earliest sink 0.006 ns inside its window on the
estimate. The same early west-low branch makes ``west_1`` early, and the
worst setup path of run 29 (``u_reader.gr_pipe``, tap ``west_4``, to
``addr_entry_q[4]``, tap ``west_1``) has 0.66 ns of launch-over-capture
skew; without it the path has +0.52 ns.

A correction of the estimate per branch in the pad loop (south margin
-0.265 ns, west south -0.10 ns), a group tolerance of 0.10 ns on the mean
with the earliest sink held within 0.15 ns, and a limit on the latest
sink were worked out from these figures. Timed by adding a pad's 0.215 ns
to the taps on the extracted database, the macro-clock group would span
3.519 to 3.874 ns and the loop 3.503 to 3.578 ns. A pad on ``west_1``
alone would fix the ``gr_pipe`` path but break ``addr_ring_base_q[2]`` to
``u_bank2.rd_addr_q[4]`` (-0.174 ns). None of this is in the flow yet,
and hold was not checked for it.

7. Tap calibration in the flow (trial 29a)
==========================================

The pad loop of ``flow/cts.tcl`` now pads each tap of a scheduled group
against its aim: the group's target less the tap's calibration, the mean
extracted latency at ss minus the mean on the tree stage's placement
estimate. ``scripts/tap_latency.tcl`` dumps the latency of every group sink
with its tap, once from ``6_cts.odb`` on the estimate and once from
``9_final.odb`` on the sign-off slow SPEF, and
``scripts/tap_calibration.py`` writes the differences per tap to
``flow/tap_calibration.tcl`` (generated, with its source run named in its
header). ``make test-calibration`` runs the script on two small dumps and
on a dump with an unread line, which must fail. The table now in the flow
comes from run 29:

.. table:: Tap calibration from run 29 (ns, extracted minus estimate)

   ================= ========== ================= ==========
   tap               shift      tap               shift
   ================= ========== ================= ==========
   macro_clock_p0e   -0.263     macro_clock_p4e   -0.131
   macro_clock_p0w   -0.267     macro_clock_p4w   -0.063
   macro_clock_p1e   +0.006     macro_clock_p3e   +0.007
   macro_clock_p1w   +0.032     macro_clock_p3w   +0.045
   macro_clock_p2e   -0.021     read_capture_p1e  +0.042
   macro_clock_p2w   +0.049     read_capture_p1w  +0.066
   loop              -0.104     read_capture_p3e  +0.022
   read_capture_p3w  +0.011
   ================= ========== ================= ==========

A group tap stops taking pads once its mean is within 0.10 ns of its aim
(``pad_tolerance``, 0.15 before) and its earliest sink within 0.15 ns
(``early_tolerance``), and takes none that would put its latest sink more
than 0.20 ns past its aim (``late_tolerance``). Ordinary taps keep the old
rule (their mean within 0.15 ns of 3.40 ns) and get no calibration: they
met their skew bound in run 29, and a pad on ``west_1`` alone broke a path
into bank 2's read address (section 6).

Trial 29a ran the tree, shift-hold and global-routing stages of the work
tree on run 29's ``5_place.odb`` (run 30's is the same database) at 3
threads, in a build folder of its own. The tree stage's log, against run
29's:

.. table:: Trial 29a, tree stage, group taps on the estimate (ns)

   ================= ======= ====== ====== ======== ============= ====================
   tap               aim     pads   mean   earliest run 29 mean   expected extracted
   ================= ======= ====== ====== ======== ============= ====================
   macro_clock_p0e   3.913   5      3.869  3.805    3.648         3.606 (3.54 to 3.64)
   macro_clock_p0w   3.917   6      4.001  3.948    3.559         3.734 (3.68 to 3.77)
   macro_clock_p3e   3.643   3      3.722  3.712    3.501         3.729
   loop              3.654   3      3.676  3.642    3.455         3.572 (3.54 to 3.62)
   ================= ======= ====== ====== ======== ============= ====================

"Expected extracted" is the estimate plus the tap's calibration; it was not
measured, since no chain run has been made with the calibration. The other
group taps took the same pads as in run 29. In all, 65 schedule pads (run
29: 60). The tree stage's own slack went from -0.081 to -0.015 ns.

At global routing, the functional SDC as sign-off reads it on the
global-routing estimate (the † figures of runs/README.rst) gave -0.396 ns
(run 29: -0.810 ns) but a TNS of -51.58 ns (run 29: -1.33 ns) on 381
endpoints, 370 of them from ``u_fifo.w_req`` into the reader. That is not
the clocks: on the worst of them (to ``u_reader.queue_q[0][10]``) launch
and capture latencies are within 0.04 ns of run 29's, and the data path
is 0.40 ns longer, almost all of it at ``channel_buf_0``, whose net the
global router took round a longer way (0.334 pF against 0.170 pF in run
29; the ``wire3519`` repeater behind it 1.065 ns against 0.522 ns). The
five extra pads and the trial's thread count move cells and routes enough
to change that one detour; the channel nets' routing is not held, which is
open.

8. Run 31, up to global routing
===============================

Run 31 is ``make -k -j2 THREADS=8 detail-route`` from a clean clone of
commit 069a3a6 (the tap calibration and the inputs' hold margin of
runs/port_hold.rst) in a build folder that began empty. Its tree stage
padded the taps exactly as trial 29a did (65 pads, the same means) and
read -0.015 ns of setup; with the inputs' early budgets 0.35 ns earlier
it put in 93 hold buffers (run 30: 5) and read +0.051 ns of hold at the
flow's margin. Global routing read -0.621 ns on the stage's own figures
(runs 29 and 30: -0.81) and ended with no overflow (run 29: 5). The
functional SDC as sign-off reads it, on the saved database's global
routes, gave -0.621 ns with a TNS of -126.64 ns (run 29: -0.810 and
-1.33 ns).

As in trial 29a, the TNS comes from ``u_fifo.w_req`` into the reader
(-0.45 to -0.48 ns on some hundreds of endpoints, against -0.03 ns or
better in run 29). Both launch and capture clocks are within 0.04 ns of
run 29's; the loss is again at ``channel_buf_0``, whose net now carries
0.400 pF (run 29: 0.170 pF). Its driver moved 1.8 um and its load not at
all, but its global route went from 14 guides straight along the south
margin (x = 1,711 to 2,443 um, y = 469 to 490 um) to 70 guides that climb
to y = 1,000 um and reach x = 2,574 um. The driver stands at x = 2,430 um,
y = 484 um, in the square where trial 29c's patch markers gathered, the
ECO's antenna piles stand and bank 4's ``dout1[12]`` makes its 850 um
detour (runs/eco_converge.rst, sections 10 and 11): the mouth of the south
margin at the east column's edge is congested, and small changes to
placement move which nets global routing sends round it. That mouth, not
the clock schedule, is the cause to fix next; soft blockages over channel
mouths are the remedy that sign-off's notes give for such overflow, and
none was tried here. Run 31's detailed route was still running when this
record was written.

9. Run 32: the calibrated tree, extracted
=========================================

Run 32 (runs/eco_converge.rst, section 13) is the chain of commit 00ec777
from run 31's tree, padded with the calibration of section 7. The
project's check (``make check-clock``) on its final database and
hand-off SPEF of the slow corner:

.. code-block:: none

   PASS group/macro_clock            432 sinks, 3.556 to 3.893 ns, worst 0.243 ns from 3.65
   PASS group/read_capture           264 sinks, 3.461 to 3.597 ns, worst 0.147 ns from 3.45
   PASS group/loop                   57 sinks, 3.563 to 3.652 ns, worst 0.102 ns from 3.55
   PASS tree/insertion               3.893 ns at u_bank5.wr_data_q[30]$_DFFE_PP_/CLK, shortest 2.910 ns
   FAIL tree/skew_others             0.827 ns over 7987 sinks, 2.910 to 3.736 ns

The calibration brought every group into its window (run 30: the macro
clock 0.419 ns and the loop 0.266 ns below). The ordinary sinks missed
their window by 0.027 ns, between two taps that the calibration leaves
alone. The latest, at 3.736 ns, are the FIFO and decompressor registers of
``east_6``, which hangs from ``clk_trunk_2`` at the trunk's end, five
buffers from the port with 0.55 to 0.71 ns in each trunk buffer (run 30:
3.652 ns). The earliest, at 2.910 ns, are reader registers of ``west_1``,
which the tree stage padded once to 3.251 ns on its estimate, 0.34 ns
later than extracted. A pad on ``west_1`` would close the window, but
delays the reader's launch into the banks' read addresses, which failed
setup by 0.22 ns in this run (section 6 gives -0.174 ns for such a pad,
timed on run 29's extracted database).

Run 33 (commit d117ec6) has the same tree estimates. The same check on
its detailed route, with the ECO's extraction at ss, met all eight items
(macro clock 3.449 to 3.817 ns, worst 0.201 ns; skew outside the groups
0.774 ns, 2.901 to 3.674 ns). On its final database the check met all
eight items again: macro clock 3.459 to 3.819 ns (worst 0.191 ns), read
capture 3.410 to 3.522 ns, loop 3.533 to 3.608 ns, insertion 3.819 ns and
skew outside the groups 0.787 ns (2.893 to 3.680 ns), 0.013 ns inside the
limit. The ECO moved run 32's figures by up to 0.04 ns between the
detailed route and the final database (skew outside the groups 0.835 ns
before it, 0.827 ns after).

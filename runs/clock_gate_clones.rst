.. ===========================================================================
.. clock_gate_clones.rst
.. Row-table clock gates cloned, tap nets divided, setup repair on the
.. functional mode
.. ===========================================================================

=====================================================================
Clock gates cloned, tap nets divided, setup repair on the func mode
=====================================================================

Run 26 is the flow of release 1.0 built again on this machine (commit
b1a25e0, whose flow files are those of c2849e3), ``make detail-route`` at 8
threads in an empty build folder. Its stages repeat run 25's figures (place
-0.141 ns, clock tree -0.042 ns, global route -0.994 ns with 6 overflows),
so the trials below start from its databases and are compared with it.
Each trial ran the stages named in its row at 4 threads, in a build folder
of its own, with ``flow/*.tcl`` of the work tree.

1. Causes, from run 26's global routes
======================================

``report_check_types -max_slew`` on run 26's global-routing estimate lists
3,060 pins over the slow corner's 0.75 ns (sign-off of run 25: 3,092):

.. table:: Pins over the slew limit at ss, run 26, global route

   ================================================ =======
   pins                                             count
   ================================================ =======
   row-table registers' clock pins (entry_q CLK)    1,760
   antenna diodes' pins                             572
   row-table clock gates' outputs (GCLK)            160
   leaf-buffer inputs on tap nets (clk_leaf_*/A)    247
   SRAM address and data pins                       104
   channel buffers                                  38
   other logic pins                                 179
   ================================================ =======

Two causes lie in the clock tree:

* A row-table entry's eleven registers lie in eleven bit slices. After
  global placement their box has a half-perimeter of 624 um on average
  (244 gates, every one over 150 um), and one ``sdlclkp_4`` drives them
  all. At tt the estimate of run 26's clock tree gave all 2,684 gated
  register clock pins over 150 ps, the worst at 930 ps on
  ``u_row_table1.g_entry[81].g_used.entry_q[10]`` (sign-off of run 25:
  931 ps at the same pin).
* A tap drives every leaf of its band. The band spans its region, so the
  tap net is long: ``clk_tap_west_1_out`` has 36 leaves over 887 by 539 um
  and 0.759 pF (0.507 pF of it wire), ``clk_tap_loop_out`` 0.629 pF,
  ``clk_tap_macro_clock_p2e_out`` 0.628 pF, ``clk_tap_west_14_out``
  0.531 pF, and the leaf inputs see 1.22, 0.97, 0.98 and 0.84 ns.

A third finding concerns setup repair. The flow reads its constraints with
``scan_en`` and ``test_mode`` free, so that hold repair sees the shift
paths. Setup repair then reads the paths from ``scan_en`` to the
scan-enable pins as the worst (-2.5 ns at ``u_fifo`` SCE pins in every
stage), though sign-off holds ``scan_en`` at 0 in the functional mode and
never times them. How far repair got on the other endpoints depended on
the order in which it took them: in trial 26a below the clock-tree stage's
repair stopped after 1,500 moves with 852 endpoints failing, where run 26's
went on to 3,700 moves and 141.

2. Changes
==========

* ``flow/cts.tcl``: each gate's registers are clustered (the two clusters
  whose joint box is smallest merge while its half-perimeter is within
  ``gate_span``, 120 um), and each cluster beyond the first gets a clone of
  the gate at its middle, on the same clock, enable and scan-enable nets.
  At 120 um, 244 gates became 1,359 (1,115 clones).
* ``flow/cts.tcl``: where a tap net's load estimate (the loads' pins and a
  rectilinear spanning tree of them at the slow clock-layer capacitance)
  exceeds ``sub_tap_load``, the loads are halved across their longer side
  until each part is within it, and each part gets a ``clkbuf_16`` sub-tap.
  The spanning tree came within 12% of the routed wire on the tap nets
  above (2,201 um against 2,487 on ``clk_tap_west_1_out``, 2,154 against
  2,187 on the loop's tap); the slew at ss rose by about 1.55 ns per pF on
  them, so 0.45 pF gives about 0.70 ns.
* ``flow/setup.tcl``: ``repair_setup`` holds ``scan_en`` and ``test_mode``
  at 0 around ``repair_timing -setup`` and releases them for hold repair;
  the place, clock-tree and global-routing stages call it.

3. Trials
=========

.. table:: Trials on run 26's databases (slow setup, fast hold; estimate)

   ===== ============================================= ========= ======== ================= ===================
   trial change                                        CTS       CTS      GRT setup, after  clock pins over
                                                       setup     hold     repair / diodes   150 ps at tt (CTS)
   ===== ============================================= ========= ======== ================= ===================
   26    none (release 1.0's flow)                     -0.042    +0.056   -0.956 / -0.994   2,684 (930 ps)
   26a   clones at 150 um, controls free               -0.752    +0.050   -                 14 (172 ps)
   26b   clones at 120 um, repair_setup (from place)   -0.021    +0.053   -                 0 (148 ps)
   26c   26b and sub-taps (box estimate, 0.30 pF)      +0.013    +0.063   stopped           -
   26d   26b and sub-taps (box x 1.75, 0.40 pF)        -0.270    +0.057   -0.386 / -1.012   -
   26e   26b and sub-taps (spanning tree, 0.45 pF)     +0.020    +0.059   stopped           -
   ===== ============================================= ========= ======== ================= ===================

Trial 26b's place stage ended at -0.079 ns with 13 endpoints failing
(run 26: -0.141 ns). The clock pins' slew at tt was estimated from the
placement, with the tt Liberty and a wire model between the slow and fast
fits; it is not sign-off's figure.

In 26c the gated taps reached their targets (latest sink 3.47 to 3.55 ns
against 4.06 and 4.28 in run 26), but the north-margin macro tap, divided,
put its latest sink at 4.036 ns, past the macro-clock group's window of
3.65 +- 0.25 ns. Its tap net's estimate was 0.42 pF by the spanning tree,
and its slew in run 26 met the limit, which is why the limit is 0.45 pF.

At global routing, 26d's slew report at ss listed 587 pins over the limit,
against 3,060 in run 26, and no clock pin among them: 348 diode pins, 81
SRAM address pins (whose limit is the SDC's 0.25 ns), 33 channel-buffer
pins, and data pins of the banks. Repair with the test controls held
brought 26d's routed estimate from -1.258 to -0.386 ns (run 26: -1.225 to
-0.956), but the antenna round after it, whose diodes and reroute come
after repair, took it to -1.012 ns and hold to +0.009 ns (run 26: -0.994
and +0.047). The ECO stage repairs on the extracted database after that
(runs/eco_converge.rst, section 8).

26c and 26e were stopped once a later trial superseded them; run 27 is
26e's flow from a clean checkout (commit b430649), and its figures are in
the runs table.

Run 27's global-routing stage (26e's flow at 8 threads from a clean
checkout): repair took the routed estimate from -1.186 to -0.787 ns, and
the antenna round (1,077 nets over the ratio, 12 left) to -0.879 ns, hold
+0.051 ns, with 18 overflows after the repair's reroute. Its slew report at
ss lists 575 pins over the limit, none of them a clock pin: 332 diode pins,
82 SRAM address pins and the rest data pins.

4. Run 27's routed database, signed off outside the chain
==========================================================

Run 27's detailed routing ended at 0 markers after 15 passes (74 minutes
at 8 threads), with 140 nets over the antenna ratio. Its make run then went
on into the ECO stage. Beside it, the routed database was signed off
outside the chain: a copy named ``8_eco.odb`` in a build folder of its
own, passed through ``flow/final.tcl`` and the GDS stream of commit
b430649, and ``signoff run signoff/molfetta_tdi.toml`` with its own
``--out``. So these are sign-off's figures for the new clock tree and
repair before any ECO; they are not a run of the chain.

.. code-block:: none

   FAIL  clocks       22 of 23 items passed, 838 s
           fail pending/*: nothing fails under the pending row molfetta_tdi:clocks:*: remove the row
   OPEN  slack        47 of 48 items passed, 564 s
           fail setup/func/ss_100C_1v60: -1.5168 ns (at least 0), u_bank1.cap_data[14]$_DFFE_PP_/Q to
                u_bank4.wr_data_q[14]$_DFFE_PP_/D; 11 of 21832 endpoints miss, by 5.906 ns in all
   OPEN  electrical   7 of 19 items passed, 560 s
           fail slew/func/ss_100C_1v60: 547 pins over; worst channel_buf_955/A 1.635 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 49 pins over; worst channel_buf_955/A 1.11 ns (at most 0.75)
           fail slew/func/ff_n40C_1v95: 1 pins over; worst channel_buf_955/A 0.7745 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_bank2.u_sram/dout1[2] 147.8 fF (at most 27.56)
   OPEN  antenna      0 of 1 items passed, 538 s
           fail nets: 140 nets break an antenna rule
   PASS  routing      6 of 6 items passed, 873 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  lvs          10 of 10 items passed, 1784 s
   PASS  drc          3 of 3 items passed, 2754 s
   FAIL  record       13 of 19 items passed, 0 s
           fail cell_area_um2: 6.5638e+05, recorded as 6.2238e+05 (within 1.24e+04)
           fail power_mw: 133.54, recorded as 125.4 (within 2.51)
           fail setup_slack_ns: -1.5168, recorded as -0.96686 (within 0.243)
           fail pending/run: nothing fails under the pending row molfetta_tdi:record:run: remove the row
   SIGNOFF FAIL molfetta_tdi (not signed off): 24 passed; failed: clocks, record; open: antenna, slack,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every clock item passed: the register clock-pin slew at tt in both modes,
which failed in run 25 on 2,684 pins (931 ps), and the port-register skew.
The clocks check failed only on its pending row, which has been removed.
The record check compares with runs/signoff.csv, which holds run 25's
figures; the pending row for it named ``record:run``, which matches none of
the record's items, and now names ``record:*``. The cells' area grew by
34,000 um2 (the 1,115 gate clones, the sub-taps and the repair buffers
that came with them; not split further) and the power at the workload's
activity from 125.4 to 133.5 mW.

.. table:: Sign-off, run 25 against run 27's routed database

   =================================== ================= =================
   figure                              run 25            run 27, routed
   =================================== ================= =================
   clock-pin slew at tt                931 ps, 2,684     met
                                       pins over
   pins over the slew limit, ss        3,092             547
   pins over the slew limit, tt / ff   367 / 2           49 / 1
   pins over capacitance, ss           4                 3
   antenna nets                        124               140
   setup WNS, func, ss                 -0.967 ns         -1.517 ns
   failing endpoints, TNS              51, -4.56 ns      11, -5.906 ns
   hold                                met               met
   =================================== ================= =================

Setup is worse at its worst endpoint and better in the count. The worst
path is the merge from bank 1's capture register into bank 4's write data
(class 7 of runs/setup_classes.rst); in run 25 it was not the worst
class. The global-routing estimate had read -0.879 ns, so the
gap between estimate and extraction is 0.64 ns on this path, against 0.03
ns in run 25. That was not explained in this session.

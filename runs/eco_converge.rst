.. ===========================================================================
.. eco_converge.rst
.. ECO reroute on run 21's routed database
.. ===========================================================================

===================================
ECO reroute on run 21's databases
===================================

The ECO stage repairs timing on the routed database of run 21
(``8_detail_route.odb``) with the slow SPEF of that database as its
parasitics, and then routes again what the repair changed. In run 21 the
repair itself was sound (setup from -1.742 to -0.080 ns), but the reroute
did not converge and the stage was taken out of the chain to sign-off. This
record gives the two causes, the changes to ``flow/eco.tcl`` and the figures
of the new run on the same databases (commit 3c1a65a, 4 threads, build
folder of its own).

1. Why the first pass had 68,181 markers
=========================================

The routed database carries a route guide on every routed net (46,621 of
46,629 nets), and ``global_route -end_incremental`` keeps them. The
detailed router takes every net with a guide as a net to route: in run 21
track assignment handled 274,836 vertical wires, against 277,473 in the full
detailed route of the same block, and the first pass ended at 5.63 m of wire
(5.67 m in the full route). The ECO was therefore a full reroute of the
block from a poorer start, which is why its marker counts stayed near those
of a first routing (55,175 at the full route's first pass). The block held
no fill (fill goes in at the final stage, and only the 45,312 tap cells are
placed before it), and the wires of unchanged nets were not destroyed.

The fix keeps guides only on nets that have no wires left when the router
starts (``clearGuides`` on the others). Track assignment then handled 33,935
vertical wires.

2. Why RESET_B lost its access point
====================================

The three pins named by DRT-1231 in run 21 belong to ``sdfrtp`` registers
whose row neighbours did not change in the ECO: ``shadow[868]`` has only a
tap cell 2.8 um away, and ``ring_base_q[71]`` and ``shadow[648]`` keep the
same neighbours at the same places (the ECO's legalized database against the
routed one). None of their nets were touched either. A trial on the
unchanged routed database, with 288 random nets stripped and all other
guides cleared, stopped on the same pin:

.. code-block:: none

   [ERROR DRT-1231] Pin u_schedule.shadow\[868\]$_DFFE_PN0P_/RESET_B does not have access point

It did so too with ``-no_pin_access`` (the access points stored in the
database), so the pin-access step is not the cause. The cause is the pin and
the route on it. RESET_B of ``sdfrtp`` has three ports, two on li1 and one
met1 bar 3.73 um long, and the reset nets run from register to register
along the met1 track through that bar. The detailed router's workers are
cut on gcell lines (6.9 um), and each failing bar has a gcell line across
it where the kept route leaves along the bar:

.. table:: Failing pins and the gcell line across them

   ========================= ======================= ===============
   pin                       met1 bar x (um)         gcell line x
   ========================= ======================= ===============
   shadow[868] RESET_B       527.625 to 531.355      531.3
   ring_base_q[71] RESET_B   817.425 to 821.155      821.1
   shadow[648] RESET_B       879.525 to 883.255      883.2
   ========================= ======================= ===============

Every access point of these pins lies on one side of the line, so the worker
on the other side holds a piece of the pin with the route on it and no
access point. A full routing never meets this, since no route exists before
it starts. The retry in run 21 took up other nets around the pin, which
moved the question to another worker and another register.

The fix finds, before routing, each routed net on a met1 signal pin that a
gcell line crosses, and routes it again in full. In run 21's database these
are 369 nets (mostly reset tree nets); the routing below met no DRT-1231.

3. Other changes
================

Cells whose master, place or pin connections changed are now compared
against their state before repair, so that pin swaps (89 in this run) and
clones (6) count: the nets on both sides of such a change are routed again.
The retry loop is gone. ``flow/extract.tcl`` takes the database from
``EXTRACT_STAGE`` (default ``8_detail_route``), so the ECO's result can be
extracted. Final still reads ``8_detail_route``, since the reroute has not
reached zero markers (section 5).

4. Figures
==========

The repair is the same as in run 21. The reroute is compared below.

.. table:: Run 21's ECO and this run, on the same databases

   ================================ ===================== =====================
   item                             run 21                this run
   ================================ ===================== =====================
   cells resized by setup repair    708                   708
   buffers from repair_design       107                   107
   cells added (with 785 diodes)    899                   899
   nets routed again                2,985 (whole block)   4,441
   nets on cut met1 pins            -                     369
   track assignment, vertical       274,836               33,935
   markers, pass 1                  68,181                56,621
   markers, pass 2                  38,981                17,095
   markers, pass 3                  DRT-1231, retry       14,724
   markers, pass 4                  -                     5,731
   markers, passes 5 to 10          -                     3,718, 3,039, 2,620,
                                                          2,486, 2,317, 2,270
   ================================ ===================== =====================

The stage's times at 4 threads were about 4 minutes for repair,
legalization and diodes, 2.6 minutes for pin access, 10.8 minutes for the
first pass, and 3 to 8 minutes for each later pass. Run 21's full detailed
route, at 8 threads, went from 55,175 markers to 1,386 by its fifth pass and
to 0 by its 23rd.

5. Open
=======

The reroute no longer stops, but it converges slowly: 2,270 markers after
ten passes, falling by 2 to 7% a pass. The run was still going at the time
of this record, so its final count, its DRC report and the timing of the
result at the extracted ss and ff corners were not measured. The ECO stage
therefore stays out of the chain to sign-off. The following is not yet
known:

* Which markers remain. A check of the legalized database found only three
  kept routes on met1 pins of changed cells, and no kept via on them, so the
  ECO's cells barely touch the kept wires. The likely cause is that a kept
  net without a guide is not taken up and routed again in its own right, so
  the 4,441 nets must fit around the kept wires where the repair was
  densest. Guides on the kept nets near the changed cells, with their wires
  left in place, would let the router move them, at the price of a larger
  first pass. That was not tried.
* Why the first pass still reports 56,621 markers while it routes only
  4,441 nets. Its workers still cover the whole die, and it was not
  measured which of those markers involve kept routes.
* Whether all 369 nets on cut met1 pins must be routed again. Only the
  three pins above were seen to fail. The rule takes every routed net on a
  met1 pin that a gcell line crosses in x or y, which is safe but wider
  than the failures.

6. Second attempt: which markers remain, and a full reroute
===========================================================

The second attempt started from the legalized ECO database of the run
above (``8_eco_placed.odb``, the same repair and the same 4,441 nets), in
a build folder of its own at 3 threads. Routed again as before, it gave
the same counts (56,621 markers after the first pass, 17,095 after the
second), so the DRC report of the second pass shows what the earlier run
could not. Its 12,932 markers were classified by the nets they name:

.. table:: Markers of the second pass, by the nets they name

   ============================================= ========
   nets named                                    markers
   ============================================= ========
   a changed net and a kept signal net           9,154
   a changed net and VDD or VSS                  872
   changed nets only                             2,699
   a changed net and a cell                      140
   a kept net and a cell                         67
   two kept nets                                 0
   ============================================= ========

No marker lies between two kept nets, so the kept wires stay where they
are and act as obstacles. Every marker names a changed net, and 30% of
them lie in a 200 um square at x = 400 to 600 um, y = 1,300 to 1,500 um,
where the repair was densest. The changed nets therefore do not fit
around the kept wires there, and the router does not move the kept nets
to make room. The first pass's count is likely high for the same reason
(no report is written for it), and its time (29.6 CPU minutes, against
42.5 for the full route's first pass) suggests that its cost follows the
area of the die rather than the number of nets. The report lists
fewer markers than the log counts (12,932 against 17,095); that was not
explained.

The fix routes every signal net again: all signal wires and guides are
taken up after the repair and the legalization, the block is routed
globally with the layer adjustments of the global-routing stage, antennas
are repaired on those routes as in that stage (593 nets, 2,457 diodes in
five rounds), and the whole block is detailed-routed. The run used
``8_eco_placed.odb`` of the earlier run, with a trial script. That script
was written after the commit of release 1.0 and is not in the repository,
whose ``flow/eco.tcl`` still routes only the changed nets, as in section
4. Its steps, in the order above, are: odb::dbWire_destroy and the guides
removed on every signal net, global_route with the stage's layer
adjustments and 30 congestion iterations, repair_antennas -iterations 5
-ratio_margin 30, and detailed_route with -droute_end_iter 30.

.. table:: Markers per pass, full reroute of the ECO database against run 21's route

   ========== ============================== ==============================
   passes     run 21, full route (8 thr.)    ECO, full reroute (3 thr.)
   ========== ============================== ==============================
   1 to 5     55,175  32,034  29,564         56,293  31,697  29,723
              5,407  1,386                   5,146  1,379
   6 to 10    815  295  246  234  165        611  412  241  162  125
   11 to 15   20  3  3  1  1                 106  64  21  20  20
   16 to 20   1  1  1  1  1                  20  2  2  2  1
   21 to 28   1  0                           1 (to the end)
   ========== ============================== ==============================

The reroute took 99.7 minutes at 3 threads (259 CPU minutes), 13.6 of them
for the first pass. It ended with one marker at the same dense spot:

.. code-block:: none

   violation type: Short
           srcs: net:_03468_ net:u_schedule.shadow\[306\]
           bbox = (490.8900, 1303.3200) - (491.2100, 1303.4600) on Layer met1

The result was extracted with ``flow/extract.tcl`` (``EXTRACT_STAGE`` =
8_eco) and timed one corner a session, with the functional constraints
read as sign-off reads them (scan_en and test_mode held at 0). Run 21's
routed database was timed the same way from its own SPEF.

.. table:: Timing of run 21's route and of the ECO's full reroute

   ======================================== ============ ============
   item                                     run 21       ECO
   ======================================== ============ ============
   cell_clk setup, ss (ns)                  -1.742       -1.344
   fec_clk setup, ss (ns)                   0.115        0.104
   pclk setup, ss (ns)                      6.453        6.901
   setup TNS, ss (ns)                       -1,081.3     -110.1
   failing setup endpoints, ss              1,162        651
   cell_clk hold, ff (ns)                   0.007        0.057
   fec_clk hold, ff (ns)                    0.146        0.117
   pclk hold, ff (ns)                       0.075        0.074
   slew violations, ss                      2,396        1,726
   worst slew slack, ss (ns)                -1.494       -2.870
   slew violations, ff                      5            119
   worst slew slack, ff (ns)                -0.181       -0.702
   capacitance violations, ss / ff          28 / 23      39 / 25
   nets over the antenna ratio              133          92
   ======================================== ============ ============

The repair had predicted -0.080 ns for cell_clk on the old wires. The
reroute keeps most of its TNS but not its worst slack. The worst cell_clk
path ends at ``u_bank2.rd_addr_q[0]`` DE through ``wire5519``, a clkbuf_1
that repair added for a short wire. Routed again, its net carries 0.143
pF, with a slew of 2.62 ns and a delay of 2.04 ns. The worst slew is on
the net of ``wire5599``, which now carries 16 of the new diodes and 0.20
pF against a limit of 0.08. The repair sizes and buffers for the wires it
sees, and a new global route with new diodes gives other loads.

7. Open
=======

* The full reroute stopped at one marker. Two patches on its result were
  tried, each routing again a few nets with all other wires kept and
  without guides. The 68 nets within 6 um of the marker, with the 414
  other nets on cut met1 pins, gave 8,013, 1,394 and 1,015 markers in the
  first three passes and were stopped for time. The 68 nets alone stopped
  at once on a pin far from the marker:

  .. code-block:: none

     [ERROR DRT-1231] Pin u_bank0.rd_en_q$_DFF_PN0_/RESET_B does not have access point

  A patch that keeps the other wires thus meets both faults of the first
  attempt again (slow convergence and DRT-1231),
  and the last marker is still open.
* The timing after the reroute does not keep the repair's worst slack, and
  the worst slew is worse than before the ECO. A round of repair on the
  new extraction, or a repair that buffers only where the route is known,
  was not tried. The ECO stage therefore stays out of the chain to
  sign-off, and final still reads ``8_detail_route``.
* Smaller changes (sizing only, fewer diodes, padding around new cells)
  and guides on kept nets near the changed cells were not tried. The
  classification above says that any reroute that keeps the wires of
  unchanged nets must let the router move those near the dense spot.
* The diode round before the reroute is now likely redundant, since its
  wires are taken up. It was kept because the measured run had it.

8. Third attempt: a reroute zone, and the stage in the chain
=============================================================

Run 26 is release 1.0's flow built again on this machine (see
runs/clock_gate_clones.rst); its routed database has the same figures as
run 25. Trial 26f is ``make eco`` on it at 8 threads, with
``flow/eco.tcl`` of commit 9fb2f9b, in a build folder of its own.

Extraction at each corner in a session of its own gave exactly run 25's
sign-off figures (cell_clk setup -0.967 ns at ss, hold +0.025 ns at ff),
so the repair starts from sign-off's view. The repair was small:

.. code-block:: none

   [INFO RSZ-0034] Found 124 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0039] Resized 75 instances.
   [INFO RSZ-0038] Inserted 61 buffers in 130 nets.
   [INFO RSZ-0094] Found 44 endpoints with setup violations.
       final |  0 | 29 | 0 | 0 | 12 | +0.0% | -0.049 | -71.9 | -0.0 | 1 | u_bank4.rd_addr_q\[6\]$_DFFE_PP_/D
   [INFO RSZ-0033] No hold violations found.
   [INFO ANT-0002] Found 128 net violations.
   [INFO GRT-0015] Inserted 553 diodes.
   eco: 1924 nets to route again (461 on cut met1 pins), 614 cells added, 989 cells changed

Repair saw 124 slew violations where sign-off of run 25 counts 3,092
pins: repair does not touch clock nets, and the rest are the row tables'
gated clock pins and the tap nets, which the clock-tree stage now mends
(runs/clock_gate_clones.rst).

The reroute zone of commit 9fb2f9b is every gcell that a changed net's new
guide covers; each kept net whose own guides touch one is routed again from
its guides. That zone held 23,371 gcells and took up 32,220 kept nets, so
34,171 nets were routed, most of the block. Its passes went as a full
route's do:

.. table:: Markers per pass, trial 26f against run 26's detailed route

   ========== ============================== ==============================
   passes     run 26, detailed route         trial 26f, ECO reroute
   ========== ============================== ==============================
   0 to 4     47,062  29,035  27,298         48,695  20,478  15,696
              5,382  1,694                   4,280  1,499
   5 to 9     540  289  240  172  170        942  568  345  284  257
   10 to 14   128  80  9  9  1               139  75  63  52  29
   15 to 19   1  1  1  1  1                  27  17  17  17  13
   20 to 24   0 (end)                        12  12  11  9  9
   25 to 30   -                              11  9  9  9  (29 not
                                             logged)  9
   ========== ============================== ==============================

The reroute took 107 minutes at 8 threads on a machine shared with other
runs (run 26's detailed route took 100 minutes under the same load, and
run 25's 47 alone). It ended at its 30-pass bound with 9 markers, 8 shorts
between two nets and one spacing fault, on met1 and met2 (for example
``scan_en_tree0_473_out`` against ``clk_leaf_pclk_7_out`` at x = 896, y =
1,846 um, and ``_19168_`` against ``u_writer.group_q[12]`` at x = 331, y =
918 um), and with 49 nets over the antenna ratio, against 128 before the
ECO's diodes. So the zone makes the reroute converge as a full route does,
but not to zero within 30 passes. Which of the 9 markers' nets were
changed nets and which were kept nets of the zone was not read. The 49
antenna nets were not compared with the 128; that diodes placed against
the old wires do not fit the new ones is a likely cause, not a measured
one.

Its saved database was extracted at each corner with ``flow/extract.tcl``
(``EXTRACT_STAGE`` = 8_eco) and timed under the functional SDC as sign-off
reads it, both corners in one session with a SPEF each (not sign-off's
run):

.. table:: Trial 26f, extracted, before and after the ECO

   ==================================== ================ ================
   figure                               before (run 26)  after the ECO
   ==================================== ================ ================
   cell_clk setup, ss                   -0.967 ns        -0.797 ns
   setup TNS, ss                        -4.56 ns         -1.66 ns
   failing setup endpoints, ss          51               7
   cell_clk hold, ff                    +0.025 ns        +0.026 ns
   fec_clk setup, pclk setup            +0.749, +6.563   +0.744, +6.507
   slew and capacitance violations      -                2,801 and 4
   ==================================== ================ ================

The repair had read -0.049 ns on the old wires. The worst endpoint after
the reroute is ``u_bank4.wr_data_q[15]`` (-0.80 ns, the merge into a
bank's write data, class 7 of runs/setup_classes.rst), then
``u_bank6.wr_data_q[4]`` and ``u_bank5.wr_data_q[4]`` (-0.36 ns): nets
that the zone routed again came out slower than the wires that the repair
sized them for. The slew count is OpenSTA's over both corners on run 26's
clock tree, whose row-table gates each still drive eleven registers.

A fault of the trial, not of the design: while its detailed routing ran,
the work tree's ``flow/eco.tcl`` was edited for trial 26g. OpenROAD reads
its script as it goes, so after detailed routing it went on at the old
offset in the new file. It still ran the antenna check and saved
``8_eco.odb``, and then stopped on a line fragment (``invalid command name
"r_seed"``), so ``make eco`` failed. The figures above are from the log
and the DRC report that detailed routing wrote before the edit took
effect.

Trial 26g drew the zone instead from the gcells that the changed cells
stand in, and routed again the kept nets with a pin on a cell there (5,305
nets, with 1,924 changed: 7,256 in all; its zone also held the outlines of
the macros whose pin nets had changed, 50,580 gcells). Its script was a
work-tree change of ``flow/eco.tcl`` that is not in the repository. Its first pass still ended at 46,618 markers, as many as the
full zone's, after about 40 minutes at 4 threads on a loaded machine; the
first pass's count does not follow the number of nets routed. It was
stopped there to free the machine for run 27, so whether the smaller zone
converges was not measured.

Run 27's ECO stage, in the chain, as far as it went in this session: the
extraction read sign-off's -1.517 ns and +0.034 ns hold; repair (55
resized and 47 buffers for slew, 28 resized, 3 clones and a pin swap for
setup) read -0.435 ns on 3 endpoints against the old wires; 145 antenna
nets took 554 diodes; 1,907 changed nets (540 on cut met1 pins) and
33,727 kept nets of the zone were routed again. Markers after each pass:
49,390, 20,814, 16,550, 4,688, 1,946, 1,029, 736, 499, 394, 283. The stage,
the final stage and the chain's sign-off had not ended when this was
written, so run 27 has no sign-off of the chain.

9. Fourth attempt: every wire taken up, the block routed on its guides
======================================================================

Every reroute that kept the wires of unchanged nets stopped short of zero
markers: with guides on the changed nets only, 2,270 markers after ten
passes (section 5); with a zone of kept nets round the changes, 9 after
thirty passes on run 26 (section 8) and 35 after thirteen on run 27, whose
ECO was still routing when its session ended. A full route of the block
from its global routes has reached zero in 15 to 23 passes in every run
since run 19. So the ECO stage now takes up every signal wire after its
repair and routes the whole block again on its guides, as the
detailed-routing stage does: unchanged nets keep the guides of the
global-routing stage, and the nets that the repair changed get new ones
from the incremental global router. Routed from the same guides, the
unchanged nets are expected to take about the same wires as before, so the
repair's view of them should hold. The code that rerouted nets on cut met1
pins and drew the zone is gone, since no kept route is left.

The stage also repairs slew with the global-routing stage's 10% margin in
place of none. On run 27's extraction this took the merge into bank 4's
write data from -1.517 ns to -0.793 ns before setup repair, because the
register's D pin had sat at 0.73 ns of slew, just under the limit, with a
setup time of 1.16 ns.

Trial 27a ran the new ``flow/eco.tcl`` on run 27's routed database and
SPEFs at 6 threads, in a build folder of its own:

.. code-block:: none

   [INFO RSZ-0034] Found 328 slew violations.
   [INFO RSZ-0036] Found 6 capacitance violations.
   [INFO RSZ-0039] Resized 224 instances.
   [INFO RSZ-0038] Inserted 103 buffers in 173 nets.
         0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.793 | -74.5 | -2.5 | 7 | u_bank4.wr_data_q\[14\]$_DFFE_PP_/D
      final |  0 | 26 | 0 | 3 | 1 | +0.0% | -0.435 | -73.5 | -0.9 | 3 | u_bank4.wr_data_q\[14\]$_DFFE_PP_/D
   [INFO ANT-0002] Found 148 net violations.
   [INFO GRT-0015] Inserted 598 diodes.
   eco: 2221 nets changed, 704 cells added, 1359 cells changed
   eco: wires taken up on 47121 nets, 0 nets of two or more pins without guides

Every net of two or more pins had a guide, so the router had the whole
block to route. The trial's first pass ended at 56,853 markers (run 27's
detailed route: 55,190); it was stopped there to free the machine, since
run 28 carries the same script through the chain.

Run 28 (commit 73d1dbb, ``make -k -j2 THREADS=8 signoff`` from a clean
clone in an empty build folder) reproduced run 27 up to detailed routing,
whose database came out byte for byte the same, and its ECO stage made the
same repair as trial 27a. Its reroute, at 8 threads on a machine shared
with run 29, reached zero markers in its 17th pass, against the 15th of
the detailed-routing stage:

.. table:: Markers per pass, run 28's detailed route and its ECO reroute

   ========== ============================== ==============================
   passes     detailed route                 ECO reroute
   ========== ============================== ==============================
   0 to 4     55,190  29,933  27,866         56,853  32,073  29,766
              5,752  1,656                   6,862  2,327
   5 to 9     749  480  387  322  214        1,166  863  603  430  314
   10 to 14   92  7  4  4  0 (end)           208  131  26  5  5
   15 to 16   -                              5  0 (end)
   ========== ============================== ==============================

The reroute took 81 minutes (6.2 CPU hours). After it, 86 nets broke the
antenna ratio (90 pins), against 140 after the detailed-routing stage and
148 found by the ECO before its 598 diodes. Cell and macro area rose from
2,989,442 to 2,992,264 um2.

Trial 28a put diodes on run 28's ECO database for the 86 nets that remained
(``repair_antennas -iterations 1 -ratio_margin 30``: 369 diodes) and routed
again only the 230 nets that they joined, with the wires of all others kept
and their guides cleared, at 4 threads. Its first pass stopped at once, on
the fault of section 2:

.. code-block:: none

   [ERROR DRT-1231] Pin u_row_table1.g_entry\[95\].g_used.entry_q\[4\]$_DFF_PN0_/RESET_B does not have access point

A patch that keeps the other wires must therefore take up the nets on cut
met1 pins too, as section 2 did, and that larger patch converged slowly in
section 5. It was not tried again here. The antennas left after the ECO's
reroute stay open.

Run 28's sign-off, from the same make run, read the final database made
from ``8_eco.odb``:

.. code-block:: none

   OPEN  antenna      0 of 1 items passed, 670 s
   OPEN  electrical   7 of 19 items passed, 763 s
   OPEN  slack        47 of 48 items passed, 770 s
   PASS  routing      6 of 6 items passed, 932 s
   FAIL  clocks       20 of 22 items passed, 1016 s
   PASS  lvs          10 of 10 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 2728 s
   SIGNOFF FAIL molfetta_tdi (not signed off): 24 passed; failed: clocks;
   open: antenna, slack, electrical, record

.. table:: Run 27's routed database and run 28 after its ECO, sign-off

   ================================== ===================== =====================
   figure                             before the ECO        after the ECO
                                      (run 27, routed)      (run 28)
   ================================== ===================== =====================
   setup, func, ss                    -1.517 ns, 11 ends    -1.974 ns, 9 ends
   setup TNS, func, ss                -5.906 ns             -4.174 ns
   hold, worst                        met                   +0.030 ns
   nets over the antenna ratio        140                   86
   slew pins over 0.75 ns, ss         547                   115
   capacitance pins over, ss          3                     4
   clock pins over 150 ps, tt         0                     7 (152.7 ps)
   DRC, LVS, routing                  clean                 clean
   ================================== ===================== =====================

The worst path after the ECO runs through a buffer that the ECO itself put
in:

.. code-block:: none

   Startpoint: u_reader.addr_entry_q[3]$_DFF_P_
   Endpoint: u_bank4.rd_addr_q[7]$_DFFE_PP_
     1  180.6475  3.3131  2.4857  15.1258 ^ wire6903/X (sky130_fd_sc_hd__clkbuf_1)
     1   25.4465  0.1866  1.2286  16.3544 ^ channel_buf_123/X (sky130_fd_sc_hd__buf_4)
                                 -1.9736   slack (VIOLATED)

The stage's slew repair inserts buffers on nets that the SPEF does not
cover, and OpenROAD then reads them without wire (``EST-0027 no estimated
parasitics``), so it chose a clkbuf_1 for what became a 180.6 fF net.
Section 6 met the same fault with ``wire5519``. The repair's -0.435 ns
thus did not hold after the reroute. The 7 clock pins over 150 ps are row-table registers whose
cluster nets were routed again. Neither fault was fixed in this session.

Trial 28b repeated the ECO's repair on run 28's routed database and SPEFs
at 4 threads, stopping before the reroute, with ``estimate_parasitics
-global_routing`` called ahead of ``read_spef``. The extracted figures were
unchanged (-1.517 ns), so the SPEF still annotates every routed net, and
no EST-0027 was given. Slew repair put in 155 buffers (103 before), and
``wire6903`` became a buf_16 instead of a clkbuf_1. Setup repair then
stopped on its first buffer removal:

.. code-block:: none

   [ERROR GRT-0013] Net net6657 is not present in FastRouteCore structures when trying to merge with net net6656

With ``-skip_buffer_removal`` it ran through and read -0.888 ns on 3
endpoints against the old wires, where the script of run 28 had read
-0.435 ns on nets without wire. Both changes are in ``flow/eco.tcl`` since
this record; neither has been through a reroute and extraction.

10. Fifth attempt: a patch on the ECO's reroute (trials 29b and 29c)
====================================================================

Run 29's sign-off left 98 antenna nets, 66 slew pins and 5 capacitance
pins after the ECO's reroute. Of the 98 nets, 74 held no diode: their
wires broke the rule only once the reroute had drawn them. The other 24
held diodes that the router had joined through an upper layer; the worst,
``net3274`` into ``channel_buf_1074/A``, carries 19 diodes and still reads
a met1 side-area ratio of 521.9 against 400 (the met1 piece on the gate
reaches no diode), and ``repair_antennas`` leaves such nets alone
(GRT-0243). The trials below were a stage after the ECO, in a work tree,
on a copy of run 29's ``8_eco.odb`` with its own slow and fast extraction
(one minute each), at 4 threads. The script kept every other wire, routed
again the changed nets, the nets on cut met1 pins (section 2) and, in
trial 29b only, the nets whose diodes had not served, and cleared the
guides of all kept nets (section 1).

Trial 29b repaired first on that extraction (``repair_design`` with the
10% margins: 75 cells resized, 73 buffers in 98 nets; setup +0.004 ns on
the old wires after 3 resizes; 4 hold buffers), then put in 420 diodes
for the 100 nets found. It stopped at first on RSZ-0074 (a channel net
whose guides reach only some of its pins after the ECO's reroute), so the
new nets are estimated from placement. It routed 1,940 nets again (1,405
changed, 518 on cut met1 pins), and the markers fell from 18,370 after the
first pass to 348 after the eighth, falling 3 to 5% a pass from the fifth.
Trial 29c left the repair out (418 diodes, 782 nets): 13,007 markers after
the first pass, 140 after the eighth. In both, a second try that took up
only the nets named in the markers, with all others held, got worse
(29b: 455 markers after eight passes on 196 nets; 29c: 400 after five on
82), and both were stopped.

In trial 29c, 122 of the 140 markers lie in one square of 100 x 200 um at
x = 2,400 to 2,500 um, y = 400 to 600 um, among the channel nets and the
three nets that carry 11 to 19 diodes each round their channel buffers
(``net3274``, ``net3266``, ``net3827``). Global routing's five antenna
rounds keep adding diodes to a net whose violation lies on the gate's
met1 piece, which no diode joined through an upper layer can cure, and
the pile leaves no room for the patch's diodes and wires there. Neither
the patch nor its script is in the flow.

Trial 29d took the other course that sign-off's notes describe for
routed blocks; section 12 gives it.

11. Run 30: the ECO's estimate, buffers kept and the hold margin
================================================================

Run 30 is ``make -k -j2 THREADS=8 signoff`` from a clean clone of commit
f269bb3 in a build folder that began empty. Its stages up to detailed
routing had the same inputs as run 29's, and its ``8_detail_route.odb`` is
byte for byte run 29's. Its ECO stage had the three changes that this
record gives under section 9: the routing estimate made before the SPEFs
are read, setup repair without buffer removal, and hold repaired with a
0.05 ns margin.

.. table:: Runs 29 and 30, ECO stage and sign-off

   ====================================== ======================= =======================
   item                                   run 29 (92ca3e1)        run 30 (f269bb3)
   ====================================== ======================= =======================
   extracted before repair, setup / hold  -0.782 / -0.019 ns      -0.782 / -0.019 ns
   slew repair                            -                       205 resized, 161
                                                                  buffers in 162 nets
   setup after repair, old wires          +0.005 ns               +0.012 ns
   hold after repair, old wires           +0.029 ns               +0.050 ns (6 buffers)
   antenna nets before the ECO's diodes   -                       130 (620 diodes)
   reroute passes to zero markers         14                      14
   sign-off setup at ss (func)            -0.142 ns, 3 endpoints  -0.129 ns, 3 endpoints
   sign-off hold at ff (both modes)       -0.008 ns, 9 endpoints  -0.008 ns, 9 endpoints
   antenna nets                           98                      68
   slew pins over 0.75 ns at ss / tt      66 / 36                 1 / 0
   capacitance pins over at ss            5                       0
   clock-pin slew at tt                   137.5 ps                138.1 ps
   ====================================== ======================= =======================

Repair with wire on the nets it creates left one slew pin
(``wire3270/A``, 0.868 ns) where run 29 had 66 and took away every
capacitance miss, bank 4's ``dout1[12]`` (210.8 fF in run 29) among them.
That net's two pins lie 12 um apart, but its global route runs east along
met1 to x = 2,532 um and back on met3, some 850 um, through the square
where trial 29c's markers gathered; the detour is still in the global
route and was not looked into further.

The worst setup path now runs from ``u_bank5.cap_data[12]`` (tap
``read_capture_p1e``, 3.523 ns) to ``u_bank4.wr_data_q[12]``, whose tap
``macro_clock_p0e`` reaches it at 3.072 ns against the group's target of
3.65 ns. The tap calibration in the tree stage (runs/clock_east.rst,
section 7) gives that tap one more pad, about 0.2 ns once extracted.

The hold miss is unchanged to the picosecond: the ECO's repair read the
paths as met against another reference register than sign-off's. The
cause and the flow's fix are in runs/port_hold.rst.

12. Antenna rounds in the ECO's own session (trial 29d)
=======================================================

Trial 29d ran, at 4 threads and in a build folder of its own, the ECO's
reroute of run 29 again from its ``8_eco_placed.odb`` (the legalized
database with every signal wire taken up), and then, in the same session,
up to three rounds of ``repair_antennas -iterations 1 -ratio_margin 30``
and a plain ``detailed_route`` with the reroute's arguments, checking
antennas after each. Its script was a work-tree copy of the steps; the
same rounds are now in ``flow/eco.tcl``, after the reroute.

The reroute itself gave the same database as run 29's (the same size, the
same 98 nets over the ratio). Each plain detailed route read the whole
block again, with its guides, but began from the routed wires:

.. table:: Trial 29d, antenna rounds after the ECO's reroute

   ======== ======== ============== ======= ============== =========
   round    diodes   markers,       passes  markers at end nets over
                     first pass                            the ratio
   ======== ======== ============== ======= ============== =========
   reroute  -        53,843         14      0              98
   1        418      13,774         14      0              18
   2        62       2,225          12      0              6
   3        10       798            12      0              3
   ======== ======== ============== ======= ============== =========

The first round took 37 minutes at 4 threads, with two other runs on the
machine, and the third 40 minutes with a detailed route of run 31 beside
it. Three nets remain after the three rounds that the stage allows. A
round that ends with markers leaves them in the database, where only
sign-off's DRC would show them; the stage logs each round's count. Timing, slew and capacitance after the rounds were not measured;
the diodes add load to the nets they join, and the wires that the rounds
moved are not those that the ECO's repair was judged on.

13. Run 32: the antenna rounds in the chain
===========================================

Run 32 is run 31's build folder carried on with ``make -k -j2 THREADS=8
signoff`` in a clean clone of commit 00ec777, whose ECO stage has the
rounds of section 12. Every stamp up to detailed routing matched, so from
the ECO on it is the chain of that commit; its placement is run 31's, with
the congested channel mouth of runs/channel_mouth.rst.

.. table:: Run 32's ECO stage, antenna nets and markers

   ======== ======== ============== ======= ============== =========
   step     diodes   markers,       passes  markers at end nets over
                     first pass                            the ratio
   ======== ======== ============== ======= ============== =========
   repair   560      -              -       -              137
   reroute  -        59,435         12      0              107
   round 1  414      14,260         14      0              17
   round 2  63       2,563          13      0              3
   round 3  12       590            9       0              2
   ======== ======== ============== ======= ============== =========

The stage took two hours at 8 threads on 7 cores. Sign-off found the same
2 nets (``net1475`` on met3 at ``_27925_/B``, ratio 529.1 against 400, and
``net5972`` on met2 at a row-table clock gate), against 68 in run 30.
Each round's repair printed ``[WARNING GRT-0243] Unable to repair
antennas on net with diodes.``: a net that already carries diodes gets no
more, so the nets left at the end are those whose earlier diodes did not
suffice, and further rounds of the same repair are not expected to take
them (not tried). Sign-off's other figures for run 32 are in
runs/clock_east.rst (section 9) and the runs table.

14. Run 33: no antenna net left
===============================

Run 33 (commit d117ec6, runs/channel_mouth.rst) has the same ECO stage as
run 32 on the placement without the congested channel mouth.

.. table:: Run 33's ECO stage, antenna nets and markers

   ======== ======== ============== ======= ============== =========
   step     diodes   markers,       passes  markers at end nets over
                     first pass                            the ratio
   ======== ======== ============== ======= ============== =========
   repair   484      -              -       -              140
   reroute  -        56,206         12      0              83
   round 1  305      11,127         9       0              7
   round 2  65       1,399          8       0              2
   round 3  7        185            4       0              0
   ======== ======== ============== ======= ============== =========

The stage read -0.082 ns of setup on the detailed route's extraction
(run 32: -0.765 ns). Slew and capacitance repair resized 156 cells and put
in 91 buffers, setup repair ended at +0.014 ns, and hold repair put in 10
buffers.

Run 32's two remaining nets were taken up in trial 32a, from a work-tree
script: a ``buf_8`` (input gate area 0.7425 um\ :sup:`2`, three times a
nor2's) inserted ahead of each failing pin, the new cells legalized, the
two nets' wires taken up and routed again, in a fresh session on run 32's
``8_eco.odb``. Detailed routing stopped at once on an unchanged register:

.. code-block:: none

   [ERROR DRT-1231] Pin u_row_table1.g_entry\[61\].g_used.entry_q\[9\]$_DFF_PN0_/RESET_B does not have access point

This is the fault of section 2, which a fresh session meets on a routed
block. The same step inside the ECO's session, after its rounds, was
started on run 33's detailed route and stopped when run 33's own ECO
ended with no net over the ratio, so it was not measured; it is not in the
flow.

15. Run 34: repair with 0.10 ns of setup margin
===============================================

Run 34 is run 33's build carried on from its detailed route with ``make
-k -j2 THREADS=8 signoff`` in a clean clone of commit 9bae4ea, whose ECO
repairs setup with 0.10 ns of margin (hold repair keeps it as its setup
margin). Every stamp up to detailed routing matched, so from the ECO on it
is the chain of that commit.

.. table:: Run 34's ECO stage, antenna nets and markers

   ======== ======== ============== ======= ============== =========
   step     diodes   markers,       passes  markers at end nets over
                     first pass                            the ratio
   ======== ======== ============== ======= ============== =========
   repair   483      -              -       -              140
   reroute  -        56,492         14      0              72
   round 1  277      10,861         11      0              13
   round 2  40       1,634          4       0              3
   round 3  8        154            4       0              1
   ======== ======== ============== ======= ============== =========

Setup repair found 33 endpoints under the margin, resized 17 cells, put in
5 buffers and swapped pins on 13, and ended at +0.067 ns with one endpoint
short of the margin, ``u_regs.status[6]`` (RSZ-0062). Sign-off (report of
``build/signoff``, run from the chain's clone):

* setup -0.0185 ns at ss in func on 1 of 21,908 endpoints,
  ``u_regs.cap_addr[8]`` to ``u_regs.status[6]`` (run 33: -0.029 ns on 2);
  the path and its cause are in runs/register_decode.rst;
* hold +0.042 ns (shift, ff);
* 1 antenna net, ``cap_data[31]`` on met1 at
  ``u_bank0.rd_addr_q[1]``'s SCD (side-area ratio 594.1 against 400), a
  net with diodes already (GRT-0243 in round 1);
* 6 slew pins over 0.75 ns at ss in both modes, none at tt or ff: the
  worst ``_42865_/Y`` into ``u_schedule.shadow[289]``'s D, 0.787 ns. The
  o21ai_0 ``_42865_`` is the same cell at the same place in the detailed
  route's and the ECO's databases, and the ECO's first slew report (on the
  detailed route's extraction) did not list it: the slew came from nets
  ahead of it that setup repair rebuilt after slew repair had run;
* capacitance, DRC, LVS, IR and clocks passed; check-clock met all eight
  items (skew outside the groups 0.754 ns).

The margin took setup from -0.029 to -0.0185 ns, and its changed routes
brought back one antenna net and six slew pins. The hand-off models
stopped on the timing-model check's fault of commit 7e47edd, which 9bae4ea
predates.

16. Slew after timing repair, and buffers for the last antenna nets
===================================================================

Commit ea145d4 adds two steps to the ECO stage, for the two kinds of
miss that run 34 brought back:

* ``repair_design`` again, with the same 10% margins, after setup and
  hold repair, for slew that timing repair causes behind the cells that
  it rebuilds (section 15);
* after the antenna rounds, in the same session, a ``buf_8`` ahead of
  each pin still over the ratio: the new cells legalized with every other
  cell held, the nets on their pins taken up and routed by an incremental
  global and detailed route.

The second step was started as trial 34a on run 34's detailed route (a
work-tree copy of the stage, without the first step), at 8 threads on 7
cores beside run 35. It stopped in its first antenna round on ``invalid
command name "filantennas"``: the stage's script had been edited in the
work tree while OpenROAD was still reading it, so the trial measured
nothing.

Trial 34b ran the second step again on run 34's detailed route, from a
clone of commit b18c55c with the first step taken out of its copy of the
stage (so that the ECO up to the antenna rounds is run 34's), at 8
threads on 7 cores, nothing edited while it ran. Its repair, reroute and
rounds repeated run 34's exactly (2,035 nets changed, then 72, 13, 3 nets
over the ratio and 0 markers after each round), and left the same net,
``cap_data[31]``. The step then put in one ``buf_8`` and routed the two
nets in the same session:

.. code-block:: none

   eco: 1 antenna buffers, nets {cap_data\[31\]} antenna_net6807 routed again
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   eco: antenna buffers, 0 markers left
   [INFO ANT-0002] Found 0 net violations.

No DRT-1231 stop: the incremental route inside the ECO's session reached
the pins. The trial's database was not taken through final, extraction or
sign-off, so its timing and sign-off's antenna check of it were not read.

Run 35's ECO (clone of ea145d4 on run 35's detailed route) ran the first
step: after the setup and hold repair (11 endpoints under the 0.10 ns
margin at the start, +0.036 ns at the end with ``u_reader.addr_entry_q[10]``
short of the margin; 3 hold buffers), the second slew repair found 69
slew, 1 fanout and 2 capacitance violations on the repaired estimate and
put in 43 buffers on 72 nets (``8_eco.log``). The rest of run 35 had not
ended when this was written.

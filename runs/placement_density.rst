.. ===========================================================================
.. placement_density.rst
.. The routability mode's density target in the west region, capped
.. ===========================================================================

=====================================================
Global placement: clumps left by the routability mode
=====================================================

Run 35's first detailed route needed every pass that the stage allows
(about 2 h 50 min against run 33's 44 min) and left its last markers in
one window of the west region (runs/register_decode.rst, section 5). Its
ECO's reroute met the same spot: 565 markers after pass 10
(``8_eco_drc.rpt-10.rpt``), 187 of them in the 50 um square at x 550, y
1,200 um, and 257 after pass 14, about 2 h 30 min into the reroute, when
it was stopped. Run again from the same databases, it gave the same count after each pass (60,542, 37,152,
34,816, 8,072, 3,422, 2,138, 1,756, 1,308, 1,273, 1,034, 565 and 469
after passes 0 to 11, 7 to 17 min each) and was stopped there to give
the machine to run 36. This record follows those markers back to the
global placement.

1. The markers
==============

The ten markers that run 35's detailed route left after its last pass
(``8_route_drc.rpt``) are all met1 shorts in x 567 to 590 um, y 1,185 to
1,205 um: six between a signal net and a supply rail (a vertical met1
piece, 0.14 um wide, across the 0.48 um rail, at x 567.3, 573.3, 574.7,
581.1 and 589.8 um) and four between two signal nets (``_17183_`` and
``_17184_`` at x 571.4, y 1,203.3 um). A net that crosses the rail on
met1 is one whose pin found no free way up to met2: beside the via
stacks of the met4 straps (VSS at x 566.6 to 568.2 um, VDD at 580.2 to
581.8 um), with the guides of 20 to 32 nets crossing each 6.9 um gcell
on met1 and 20 to 25 on met2.

2. The clump under them
=======================

Cell area over the free area of 25 um bins, counted from the core's
corner (``placement_density_bins.tcl`` in this folder, with ``WINDOW="540
1170 600 1210"``), read from run 35's databases. The markers lie in the
row of bins from y 1,185.9 to 1,210.9 um, across x 561 to 611 um:

.. table:: Run 35, cell area in the 25 um bins round the marker window

   ========================== ============= ========= =================
   bin, lower left (x, y um)  global place  place     global route
   ========================== ============= ========= =================
   536.0, 1,185.9             83%           83%       86%
   561.0, 1,185.9             66%           72%       81%
   586.0, 1,185.9             55%           69%       74%
   561.0, 1,160.9             44%           67%       70%
   586.0, 1,160.9             75%           68%       74%
   ========================== ============= ========= =================

The clump begins at global placement, and repair, the place stage's
buffers and the clock tree fill it further. Over the whole core, run
35's global placement left 70 bins over 60%, 32 over 70%, 17 over 80%
and 4 over 90% (the fullest at 111%, bin x 186, y 986 um), against the
density target of 0.45 that the flow asks.

3. Cause
========

The global placement is routability-driven (flow/global_place.tcl). The
mode inflates the cells where its congestion estimate runs high, and to
make room for them it raises the region's density target, by default up
to 0.99. The west region holds 40.8% of its free area in cells
(``GPL-0019`` for ``west_region``), so the room was found only by
raising the target close to full: the placer's logs read

.. code-block:: none

   run 27, 28      [INFO GPL-0057] Target density at minimum routing congestion: 0.9814 (west_region)
                   [INFO GPL-1012] Total routability artificial inflation: 703554.29 (+127.49%)
   run 29 to 32    [INFO GPL-0057] Target density at minimum routing congestion: 0.9745 (west_region)
                   [INFO GPL-1012] Total routability artificial inflation: 695652.09 (+126.03%)
   run 35          [INFO GPL-0057] Target density at minimum routing congestion: 0.9159 (west_region)
                   [INFO GPL-1012] Total routability artificial inflation: 624753.18 (+113.21%)
                   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing
                   congestion, could not reach target.

With the target at 0.92, the cells that the mode did not inflate may pack
to 92% of a bin, and that is what the clumps are. Every run since run 27
had them; run 33, whose detailed route converged, had as many at global
routing (187 bins over 60%, 39 over 80%, 12 over 90%, against run 35's
200, 40 and 9). So a clump is not enough to stall the router: run 35's
stalled where a clump met the two straps' via stacks and the long nets
of the register file's read mux, the reset and scan-enable trees and
the reader's interval counts (runs/register_decode.rst, section 5).
Where the clumps fall changes with every netlist; their size is set by
the target.

4. Fix (commit da766bf)
=======================

``global_placement`` takes ``-routability_max_density 0.70``. The four
settings were tried on run 35's scan database, one thread each (the
uncapped trial gave run 35's bin counts and fullest bins, and the same
placer figures):

.. table:: Global placement of run 35's netlist by the routability cap

   ====== ============== ============ ===================================== ======================
   cap    west target    inflation    bins over 60 / 70 / 80 / 90%          final congestion
   ====== ============== ============ ===================================== ======================
   0.99   0.9159         +113.21%     70 / 32 / 17 / 4 (fullest 111%)       1.1493
   0.80   0.7737         +81.82%      42 / 16 / 2 / 0 (88%)                 1.1464
   0.70   0.6334         +50.85%      22 / 4 / 1 / 0 (86%)                  1.1524
   0.60   0.4500         0            10 / 2 / 1 / 0 (82%)                  1.2063
   ====== ============== ============ ===================================== ======================

"Final congestion" is the placer's own weighted estimate
(``GPL-1005``, the last of the run). At 0.60 the mode gave up inflating
and its estimate rose; at 0.70 it still inflates by half and keeps the
estimate of the uncapped run, with one bin over 80%. Run 36 (below) uses
0.70; its global placement at eight threads gave the same figures as the
trial.

5. Result
=========

Run 36: a clean clone of da766bf, ``make -k -j2 THREADS=8 signoff`` in a
build folder that holds run 35's synthesis, floorplan, supply grid and
scan stages (content stamps equal, since da766bf changes only the global
placement's script); every stage from global placement on is its own.
Functional setup (test controls at 0) on each stage's estimate, read from
the saved database by one script, and the same count of bins:

.. table:: Runs 33, 35 and 36 by stage

   ============================= ================ ================ ================
   figure                        run 33           run 35           run 36
   ============================= ================ ================ ================
   setup at placement            -0.22 ns         -0.05 ns         -0.33 ns
   setup after the clock tree    -0.07 ns         +0.02 ns         -0.14 ns
   setup at global routing       -0.04 ns         +0.08 ns         +0.05 ns
   global-routing overflow       0                0                0
   bins over 60 / 80 / 90%,      187 / 39 / 12    200 / 40 / 9     159 / 24 / 9
   global routing
   detailed-routing passes       13               30 (the last)    17
   markers left                  0                10               0
   stage time                    44 min           about 2 h 50     1 h 10
   ============================= ================ ================ ================

Run 36's placement estimate is the worst of the three (-0.33 ns on the
reader's ``ring_base_q``, from ``u_reader.gr_pipe`` through 40 levels),
and the clock tree's schedule and global routing's repair brought it to
+0.05 ns. Its slew report on the global routes lists 569 lines over the
limits against run 35's 119, most of them the SRAM address pins by 0.01
ns and the write-data nets of ``u_bank1`` (``din0[20]`` at 2.03 ns); the
ECO's slew repair acts on them after detailed routing.

The bins round run 35's hotspot are at 22 to 33% in run 36. Over the
whole core the cap took the clumps of global placement from 17 bins over
80% to 1, but by global routing the place stage's repair and the clock
tree have filled 24 bins over 80% again (9 over 90%, the fullest at 99%,
bin x 186, y 636 um), so the cap halves the clumps rather than removing
them. Run 36's detailed route passed the stage's checks with no marker
after 17 passes; its last markers (131 after pass 10) lay at x 900 to
950 um, y 950 to 1,050 um, at the west mouth of the channel by
``u_bank1``, on ``channel_net_8``, ``tag_bank[0]`` and their neighbours;
the 6 left after passes 13 to 15 were not located, and none was left
after pass 16. Passes 4 to 16 took 1 to 4.5 min each, against
4 to 13 min in run 35. One run does not show that the cap alone made the
difference; the clumps' size, which it sets, is what the router met in
run 35.

Run 36's ECO, on the detailed route's extraction: setup -0.163 ns and
hold +0.016 ns before repair (run 35: -0.111 and +0.035 ns; run 33:
-0.082 and +0.004 ns). The first slew repair found 311 slew, 2 fanout
and 1 capacitance violations (221 cells resized, 106 buffers on 126
nets); setup repair took all 33 endpoints under the 0.10 ns margin to
+0.101 ns (13 cells resized, 2 pins swapped), hold repair to +0.050 ns
with 3 buffers, and the second slew repair found 71 slew and 1
capacitance violations (43 buffers on 72 nets). The reroute of every
signal wire (46,990 nets) reached no marker after 22 passes, against 12
in run 33 (run 35's was stopped at 257 after 15); its last markers (153
after pass 10) lay at the same channel mouth as the detailed route's, x
900 to 950 um, y 950 to 1,050 um, on ``channel_net_744``, ``channel_net_1040`` and
``u_bank0.wr_addr[1]`` among others. The first antenna round found 74
nets over the ratio and routed back to no marker; the second found 9,
and its route stood at 4 markers from pass 13 to pass 20, when this was
written: met1 shorts at x 928 to 930 um, y 974 to 983 um
(``channel_net_806`` with ``net386``, ``u_reader.tag0_half_q`` with
``channel_net_1040``; ``8_eco_drc_2.rpt-20.rpt``), at the same channel
mouth. If the rounds leave them, sign-off's DRC fails on them; the
ECO's end, the final stage and sign-off had not run.

6. Run 36's end
===============

The second antenna round's route ran all 40 passes that the stage allows
and held 4 markers from pass 13 on, moving among the same nets: after
pass 30, met1 and met2 shorts of ``u_bank0.wr_data[29]`` with
``channel_net_806`` at x 928.4 um, y 974.9 um, and of
``u_bank0.wr_data[31]`` with ``u_reader.tag0_half_q`` at x 930.3 um, y
983.0 um (``8_eco_drc_2.rpt-30.rpt``). The session stopped during pass
39, so the third round, the final stage and sign-off did not run and
run 36 has no sign-off figures.

The markers lay beside ``channel_buf_806`` (a buf_6 at x 925.06 um, y
973.76 um), one of 138 junction buffers that the place stage put at the
west end of the write channel. The cause and its fix are in
runs/channel_mouth.rst, section 7.

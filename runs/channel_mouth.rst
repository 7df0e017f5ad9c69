.. ===========================================================================
.. channel_mouth.rst
.. Junction buffers and tree buffers at the channel mouths
.. ===========================================================================

==================================================
Junction and tree buffers at the channel mouths
==================================================

1. The miss
===========

Run 31 (commit 069a3a6) read -0.621 ns with a TNS of -126.64 ns on
sign-off's view of its global routes, against -0.810 and -1.33 ns in run
29 (runs/clock_east.rst, section 8). The TNS came from ``channel_net_0``,
which global routing sent some 500 um round a congested square at x =
2,413 to 2,500 um, y = 450 to 545 um. Earlier records call that square
the mouth of the south margin. It is the east mouth of the channel
between banks 4 and 5 (channel 1 below), where the channel opens into the
east region. The same square holds the piles of global routing's antenna
diodes and the ECO's unconverged patches (runs/eco_converge.rst, section
10).

2. Cause
========

Each figure here was read from run 31's databases (``5_place.odb`` and
``7_global_route.odb``) by small OpenROAD scripts outside the flow. The
square held 176 junction buffers of ``flow/channel_buffers.tcl`` and 590
antenna diodes (1,476 um\ :sup:`2` of diodes in 8,265 um\ :sup:`2`, part
of it macro). The diodes sat on long nets with a single load, 10 to 23 on
each, for example:

.. code-block:: none

   23 diodes  net3275  wire3276/X (1593,497) -> channel_buf_1072/A (2445,495)
   20 diodes  net3891  load_slew3892/X (1667,497) -> channel_buf_1288/A (2426,492)

The junction buffers at the east mouths were classed by the register
that drives them, through any buffers. The table below gives the classes
for channel 1 and channel 3 (between banks 6 and 7), from ``5_place.odb``.

.. table:: Junction buffers at two east mouths, run 31's placement, by driving register

   ========================================= ========= =========
   driver                                    channel 1 channel 3
   ========================================= ========= =========
   scan_en tree buffers in the west region   35        14
   read capture of the west banks, crossing  64        64
   read capture of the east banks, direct    32        32
   read capture of the east banks, U-turn    32        32
   other                                     13        5
   ========================================= ========= =========

Two faults of the flow put most of them there:

* The scan stage builds the high-fanout trees (scan_en, the synchronized
  resets) with each buffer at the middle of its loads. A buffer's
  wirelength is the same anywhere between its driver and its loads, and
  the global placer drew them towards the roots in the west region:
  ``scan_en_tree0_524`` stood at (2,755, 751) in ``4_scan.odb``, beside
  its 16 FIFO flops, and at (933, 651) in ``5_1_global_place.odb``. 70
  leaf buffers in the west region fed flops in the east region across
  both macro columns, each as a net of its own through a channel.
* Half of each bank's 32 read-capture registers also feed the writer's
  merge in the west region. ``channel_buffers.tcl`` sent all the loads
  outside a channel segment to the one end nearer their mean x, which for
  these nets is the column gap: ``u_bank4.cap_data[10]`` at x = 2,136 um
  ran west to the gap at 1,645 um and back east along the same channel to
  the read mux at 2,424 um. 128 nets made that U-turn, each some 800 um of
  met3 with one buffer input at its end.

3. Fix
======

The place stage (``flow/place.tcl``) moves every tree buffer to the load
nearest the middle of its loads before the channel split, leaves first,
so that each level follows the one below it; legalization then finds it a
site. ``channel_buffers.tcl`` sends each load outside a channel segment to
the end that gives it the shorter path, so that a net with loads on both
sides gets a junction at each end.

4. Figures
==========

Trial 31a (trial M in the message of commit d117ec6) ran the place,
tree, shift-hold and global-routing stages of that commit's flow at 6
threads from run 31's ``5_1_global_place.odb``.
The functional figures were read with scan_en and test_mode held at 0, as
sign-off times them. The stage logs print the worst path with them free,
which in trial 31a is scan_en to the scan-enable pins of bank 3's write
registers (-3.01 ns at placement), a path timed at sign-off only in the
shift mode at 25 MHz. The message of commit d117ec6 gives 588 diodes for
the trial; that was the sum of the last three of the repair's five rounds,
and the five inserted 4,624.

.. table:: Run 31 and trial 31a, on the same global placement

   ================================================= ================== ================
   figure                                            run 31             trial 31a
   ================================================= ================== ================
   junction buffers                                  1,692              1,505
   of them at channel 1's east mouth                 176                145
   placement, functional setup (ideal clocks)        -0.36 ns           -0.22 ns
   placement, functional TNS                         -61.73 ns          -8.37 ns
   clock tree, functional setup                      -0.01 ns           -0.07 ns
   clock tree, hold buffers                          93                 100
   global route, first pass: wire, overflow          7.18 m, 14         6.60 m, 0
   global route after repair: wire, overflow         7.06 m, 0          6.61 m, 0
   nets over the antenna ratio before that repair    960                910
   diodes from global routing's antenna repair       6,174              4,624
   nets over the antenna ratio after that repair     8                  1
   diodes in the mouth square                        590                303
   sign-off's view of the routes: setup, TNS         -0.621, -126.64 ns -0.04, -0.14 ns
   pins over 0.75 ns slew, diodes aside; worst       182; 1.65 ns       121; 0.97 ns
   ================================================= ================== ================

5. Open
=======

The 64 read-capture nets of the west banks still cross the east column
through channels 1 and 3 to the read mux, some 600 um of met3 from the
gap junction to the mouth, and global routing still puts 11 to 18 diodes
on some of them at the mouth. The mouth's guides stay near the capacity
of met1 and met2 (up to 24 and 22 nets in a gcell of 6.9 um). The trial
was not routed or extracted.

Run 31's detailed route ended with no markers and 142 nets over the
antenna ratio. Run 32 takes it on from there with commit 00ec777's ECO
stage (the same stamps as a whole chain from that commit at 8 threads).
Run 33 is ``make -k -j2 THREADS=8 signoff`` in a clean clone of commit
d117ec6, in a build folder holding run 31's databases up to global
placement, whose inputs that commit does not change; from the place stage
on it is the whole chain.

6. Run 33, to sign-off
======================

Run 33 took commit d117ec6 through the whole flow from placement, and its
place, tree and global-routing stages gave the same figures as trial 31a
to the last digit of their logs. Sign-off, against runs 30 and 32 (the
placement of runs 29 and 31):

.. table:: Sign-off of runs 30, 32 and 33

   ============================================ ============ ============ ============
   figure                                       run 30       run 32       run 33
   ============================================ ============ ============ ============
   setup at ss, worst and TNS (ns)              -0.129,      -0.235,      -0.029,
                                                -0.204       -0.502       -0.055
   setup endpoints failing                      3            4            2
   hold, worst (ns)                             -0.008       +0.009       +0.031
   nets over the antenna ratio                  68           2            0
   pins over the slew limit at ss               1            36           0
   pins over the capacitance limit              0            1            0
   routed wire (m)                              -            5.76         5.32
   skew outside the groups, check-clock (ns)    0.782        0.827        0.787
   port-register skew (ns)                      0.399        0.479        0.433
   power at tt (mW)                             132.8        133.0        132.0
   ============================================ ============ ============ ============

The two failing endpoints are ``u_regs.sched_strb[0]`` to
``u_regs.status[6]`` (-0.029 ns, a path of 10.6 ns through the register
file's status logic) and ``u_reader.gr_pipe`` to
``u_reader.addr_entry_q[7]`` (-0.025 ns). The ECO's repair had left every
endpoint at +0.014 ns or more on its extraction before the reroute
(runs/eco_converge.rst, section 14).

7. The west end of the write channel (run 36)
=============================================

Run 36's detailed route, its ECO's reroute and its second antenna round
all left their last markers at x 900 to 950 um, y 950 to 1,050 um, where
the write channel between banks 1 and 2 opens into the west region
(runs/placement_density.rst, sections 5 and 6). A 30 um square there
(x 915 to 945 um, y 965 to 995 um) overlapped 48 junctions of
``channel_buffers.tcl``, 8 of repair's wire and slew buffers, 9 diodes
and 10 cells of the units in ``8_eco_placed.odb``, besides the taps.

The junction spots caused the pile. The place stage gave the junctions
at one end of a channel eight tracks over its free height and six
columns 8 um apart going outward, used again in turn, so 48 spots on a
grid of about 47 by 46 um. The write channel's west end took 138
junctions there, about 2,760 um2 of buf_4, and repair put 56 buffers
among them. The area was at 0 to 46% after global placement and at 72 to
94% in 25 um bins after repair:

.. code-block:: none

   run 36, 5_2_repaired.odb, 25 um bins (placement_density_bins.tcl)
   y  985.9: ... x 861.0  16% x 886.0  90% x 911.0  94% x 936.0  27%
   y  960.9: ... x 861.0  20% x 886.0  80% x 911.0  72% x 936.0   1%

The fix gives the west and east ends as many columns as their junctions
need, 12 um apart, so that each junction has a spot of about 65 um2,
three times a buf_4. The junctions stay within the channel's height,
because a spot above or below it makes the junction's own net span the
macro beside it: a first version that stacked further bands of tracks
there made 3,414 junctions with 439 nets still across a macro, and was
stopped. The column gap keeps its seven places, since it is only 100 um
wide.

Run 37 runs the place stage with the fix on run 36's global placement
(content stamps equal up to it), at eight threads:

.. table:: The place stage on run 36's global placement, after repair

   ============================================== =============== ===============
   figure                                         run 36          run 37
   ============================================== =============== ===============
   junction buffers, nets still across a macro    1,498, 0        1,498, 0
   junctions at the write channel's west end,     138 in 47 um    138 in 211 um
   outward extent
   fullest 25 um bin at that end                  94%             70%
   25 um bins over 60 / 70 / 80 / 90%, whole core 66 / 24 / 8 / 3 54 / 17 / 7 / 2
   ============================================== =============== ===============

The two fullest bins left are in the column gap at the same channel (x
1,686 um, y 961 and 986 um, 93 and 95%), where 117 junctions and 49
repair buffers share seven places; no marker of runs 35 or 36 lay there.

Run 37's later stages, on the functional SDC as sign-off reads it, read
from the saved databases by one script, against run 36:

.. table:: Runs 36 and 37 by stage

   ============================== ============== ==============
   figure                         run 36         run 37
   ============================== ============== ==============
   setup, TNS at placement        -0.33, -25.46  -0.33, -30.36
   setup, TNS after the tree      -0.14, -0.35   -0.06, -0.11
   setup, TNS at global routing   +0.05, 0.00    -0.20, -0.38
   hold at global routing         +0.053         +0.053
   global-routing overflow        0              0
   ============================== ============== ==============

Run 37's two failing endpoints at global routing are bank 3's read
address register (``u_bank3.rd_addr_q[8]`` and ``[7]``), from the
reader's ``addr_entry_q[1]`` through 35 cells; the last is
``channel_buf_44``, a buf_4 junction that drives 33 loads (0.191 pF) at a
slew of 0.83 ns, over the limit. The ECO's slew and setup repair act on
such a driver after detailed routing.

8. Runs 37 and 38 through detailed routing
==========================================

Run 37's detailed route left no marker after 14 passes in 1 h 09 min
(run 36: 17 passes, 1 h 10), but its last markers still lay at the west
end of the write channel: 40 of the 55 after pass 10 at x 910 to 920 um,
y 998 to 1,014 um (``8_route_drc.rpt-10.rpt``), shorts and spacing on
met1 and met2 between the nets of the cells that drive the banks' write
data (``_06595_``, ``_06701_``, ``_06644_``), repair's ``net3475`` and
``net2652``, and junction nets such as ``channel_net_822``, beside the
VSS strap at x 919.4 um. So the spread removed the pile of cells there,
but not the demand of the routes that enter the channel.

Run 38 is ``make -k -j2 THREADS=8 signoff`` in a clean clone of commit
7ceb929 with an empty build folder. Its synthesized netlist is the same
file as run 36's, and every stage log through the ECO's repair gave the
same figures as run 37's, so run 37 was stopped in the ECO's reroute to
give run 38 the machine. The ECO read setup -0.127 ns (TNS -0.25 ns) and
hold +0.033 ns on the detailed route's extraction (run 36: -0.163 and
+0.016 ns); slew repair resized 225 cells and put 83 buffers on 104 nets,
setup repair took all 13 endpoints to +0.103 ns, hold repair reached
+0.054 ns with 1 buffer, and the second slew repair put 37 buffers on 61
nets.

The reroute of every signal wire (47,010 nets) reached no marker after 17
passes, against 22 in run 36; its last markers again lay at the write
channel's west end (50 of the 68 after pass 10 at x 900 to 950 um, y 950
to 1,050 um, ``8_eco_drc.rpt-10.rpt``). The first antenna round found 80
nets over the ratio and routed back to no marker in 15 passes; the
second found 11 and routed back to no marker in 7 passes (1,862, 329,
206, 22, 7, 7 and 0 markers after its passes), where run 36's second
round stalled at 4.

9. Run 38's end and sign-off
============================

The third antenna round found 4 nets and routed back to no marker, and the
buffer step put 2 buffers ahead of the pins still over the ratio (on
``net5377``), routed in the same session with no marker left. The final
stage, the views and the sign-off ran on that database. The build folder
was lost when the machine was replaced before these figures were
committed, so they are given as read from the sign-off's report.json at
the time, and no report excerpt is kept.

The verdict was SIGNOFF FAIL, with 25 checks passed, DRC (70 min), LVS,
IR, clocks, routing, crossings, equivalence, the bench, coverage and
mutants among them. The antenna check failed only because its pending
row had no net under it. Three checks stayed open on their pending rows.

.. table:: Run 38's sign-off misses

   =========== ===================================================================
   check       miss
   =========== ===================================================================
   slack       setup/func/ss_100C_1v60 -0.0906 ns on 1 of 21,987 endpoints,
               ``u_regs.cap_addr[1]`` to ``u_regs.read_q[30]``, the register
               file's read mux; the ECO had repaired it to +0.103 ns before the
               reroute and the antenna rounds
   electrical  slew at ss in func and shift, 9 pins over 0.75 ns, worst
               ``_40060_/A`` and ``_40056_/Y`` at 0.7986 ns
   record      12 of 18 figures away from runs/signoff.csv, which holds release
               1.0's figures
   =========== ===================================================================

Of the project's own scripts, check-clock met all eight items (macro clock
pins 3.441 to 3.834 ns, worst 0.209 ns from 3.65; capture 3.373 to 3.519
ns, worst 0.077 ns from 3.45; loop 3.414 to 3.680 ns, worst 0.136 ns from
3.55; insertion 3.834 ns; skew outside the groups 0.772 ns over 7,987
sinks), and check-hold gave 0.35% of standard-cell area. The results of
scan-shift, reset-xprop, check-schedule and the timing-model check were
not read before the build folder was lost.

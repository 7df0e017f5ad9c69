.. ===========================================================================
.. global_route_setup.rst
.. Merge path, shared gates and buffer removal at global routing
.. ===========================================================================

=================================================
Shared gates and buffer removal at global routing
=================================================

Run 27's sign-off (its routed database, outside the chain) read setup at
-1.517 ns on ``u_bank1.cap_data[14]`` to ``u_bank4.wr_data_q[14]``, the
merge into a bank's write data (class 7 of runs/setup_classes.rst), where
its global-routing stage had read -0.879 ns. This record gives the causes
found on run 27's databases and three trials of the global-routing stage
(27b to 27d), each from run 27's ``6_shift_hold.odb`` or ``3_pdn.odb`` at 4
threads, in a build folder of its own, with the stage scripts of a work
tree that differed from commit 73d1dbb as stated.

1. The path, estimate against extraction
========================================

The path was timed on ``7_global_route.odb`` with the global-routing
estimate and on ``8_detail_route.odb`` with the slow SPEF, under the
functional SDC with ``scan_en`` and ``test_mode`` at 0 as sign-off reads
it. The second read sign-off's -1.517 ns exactly.

.. table:: Run 27, u_bank1.cap_data[14] to u_bank4.wr_data_q[14], ss (ns)

   ============================== ========== ==========
   part                           estimate   extracted
   ============================== ========== ==========
   launch clock at CLK            3.517      3.567
   data, wire delay               1.625      1.956
   data, cell delay               9.784      9.870
   capture clock at CLK           15.542     15.353
   uncertainty less pessimism     0.316      0.321
   library setup time             1.180      1.156
   slack                          -0.879     -1.517
   ============================== ========== ==========

About 0.43 ns of the difference lies on five long met1 and met2 nets of
0.74 to 1.66 mm, on which the estimate reads the far-pin slew 20 to 45%
low (``wire6657``: 0.447 against 0.648 ns) though the routes are the same
length and on the same layers; 0.19 ns is the capture clock, whose trunk
and south-margin branch nets the estimate reads 30 to 40 fF heavier than
extraction. The endpoint's setup time of 1.16 ns comes from its D slew of
0.73 ns at the far end of a 1.5 mm net.

Two causes make the path long in both readings:

* The inverter ``_54021_`` of bank 1's capture bit 14 drives both the
  writer's merge (west) and the read mux (east). flow/regions.tcl fenced
  it east by its loads' vote, so the path ran from bank 1 at (1252, 522)
  to the south margin, east to the inverter at (2425, 710) and back west
  to the merge at x = 930 um: 6.1 ns of a 10.4 ns data path.
* The global-routing stage's setup repair removed buffers (its first move
  is buffer removal; 16 in run 27), among them ``channel_buf_610`` and
  ``channel_buf_1555``, the channel buffers of the path's two longest
  nets. The net of ``load_slew1992`` was then 1.5 mm long to its one
  register load. Its other 44 loads are antenna diodes that the stage's
  repair put on it afterwards (eleven in each of four rounds).

2. Trials
=========

.. table:: Trials of the global-routing stage

   ===== ============================================================= ==============================
   trial change against commit 73d1dbb                                  stages run
   ===== ============================================================= ==============================
   27b   ``repair_timing -skip_buffer_removal`` in the stage's setup     global route
         repair
   27c   as 27b, with the antenna diodes put in on the first global      global route
         routes, before timing repair
   27d   gates of no unit whose loads lie in both regions cloned, one    scan to global route
         copy per region (32 gates)
   ===== ============================================================= ==============================

Each result was timed on the saved ``7_global_route.odb`` by one script,
the functional SDC as sign-off reads it with the global-routing estimate
at ss. The stage's own log lines time the flow's constraints, with the
test controls free, and are not comparable.

.. table:: Global-routing stage, func at ss on the routing estimate

   ============================== ========= ========= ========= =========
   figure                         run 27    27b       27c       27d
   ============================== ========= ========= ========= =========
   worst setup slack (ns)         -0.88     -0.47     -1.06     -0.08
   setup TNS (ns)                 -3.74     -1.18     -3.11     -0.14
   worst endpoint                 u_bank4   u_bank7   u_bank4   u_bank4
                                  wr_data   rd_addr   rd_addr   rd_addr
                                  [14]      [2]       [6]       [4]
   pins over the slew limit       561       583       397       520
   antenna diodes                 6,289     6,447     9,142     6,690
   nets over the ratio after      12        13        16        10
   overflow                       18        4         28        8
   ============================== ========= ========= ========= =========

Without buffer removal (27b) the merge path read -0.09 ns, and the read
address into the banks (class 5) became the worst class. Diodes before
timing repair (27c) did not keep the repair's result: the full global
route after repair changed the routes, so a second antenna round put in
2,694 more diodes on 607 nets, and setup ended worse than in run 27. That
order was dropped. With the shared gates cloned (27d) the path no longer
crossed the array and every class but the read address met.

The clones and the setup repair without buffer removal went into the flow
together, with the east taps of runs/clock_east.rst, in commit 92ca3e1.
Trial 27d kept buffer removal, so the two changes were not measured
together before run 29.

3. Antennas after detailed routing
==================================

Run 27's routed database broke the antenna ratio on 140 nets (157 pins),
every one a partial side-area ratio against 400 on met1 to met3, where the
global-routing stage's repair had left 12. Sign-off's antenna report of
that database is the same list. Of the 140, 136 passed on the global
routes after repair. The detailed wires carry no more metal than the
global routes (met1 0.82, met2 0.84, met3 0.94 of the global length on
these nets), and under 1% of them run the wrong way. The misses come from
how the wires join:

.. table:: Pins over the ratio after detailed routing, run 27

   ================================================ =======
   cause                                            pins
   ================================================ =======
   the gate reaches its driver only through the     82
   next layer up, so the driver's diffusion that
   the global-route check counted no longer
   protects it
   a longer lower-layer run at the gate than the    70
   global route showed, the layer change made at
   the far end; 4 of these nets lost the global
   route's jumper to met4
   other                                            5
   ================================================ =======

A larger ratio margin does not reach these pins. Repair with a 60% margin
on run 27's global routes, in a session of its own without saving, added
13,532 diodes and 3,120 jumpers and touched only 46 of the 140 nets. A
repair on the routed wires sees both causes; the ECO stage makes it ahead
of its reroute (runs/eco_converge.rst, section 9).

Trial 27f ran the stage of 27b with ``repair_antennas -diode_only``, so
that no jumper is left for the detailed router to drop. It put in 8,170
diodes and left 22 nets over the ratio on the global routes (27b: 6,447
diodes, about 1,200 jumpers, 13 nets), and read setup -0.66 ns (TNS -2.92
ns) against 27b's -0.47 ns. Its detailed routing was stopped in its first
pass to free the machine for runs 28 and 29, so its antenna count after
routing was not measured.

4. Run 29
=========

Run 29 (commit 92ca3e1, ``make -k -j2 THREADS=8 signoff`` from a clean
clone) carries the clones, the repair without buffer removal and the east
taps. Its placement differs from run 27's from global placement on. Its
global-routing stage read -0.81 ns (TNS -1.33 ns) on sign-off's view of the
estimate, worst ``u_bank0.rd_addr_q[5]``; the merge into bank 4's write
data read -0.13 ns. The worst path ends in a buf_12 driving 0.463 pF of a
channel net and a buf_4 channel buffer that takes 1.53 ns at its far end:
the stage repairs slew before its final global route and its diodes, and
not after them.

Its detailed routing reached zero markers in 13 passes, and its ECO stage
read -0.782 ns on the extracted parasitics (run 28: -1.517 ns), repaired
to +0.005 ns against the old wires and routed the block again to zero
markers in 14 passes. Its sign-off ended SIGNOFF OPEN:

.. code-block:: none

   OPEN  slack        45 of 48 items passed, 712 s
   PASS  clocks       22 of 22 items passed, 934 s
   PASS  drc          3 of 3 items passed, 2592 s
   SIGNOFF OPEN molfetta_tdi (not signed off): 25 passed; open: antenna,
   slack, electrical, record

.. table:: Sign-off of runs 28 and 29

   ================================== ===================== =====================
   figure                             run 28 (73d1dbb)      run 29 (92ca3e1)
   ================================== ===================== =====================
   setup, func, ss                    -1.974 ns, 9 ends     -0.142 ns, 3 ends
   setup TNS, func, ss                -4.174 ns             -0.261 ns
   hold, ff                           +0.030 ns             -0.008 ns, 9 ends
   nets over the antenna ratio        86                    98
   slew pins over 0.75 ns, ss         115                   66
   capacitance pins over, ss          4                     5
   clock pins over 150 ps, tt         7                     0 (137.5 ps)
   power, tt                          133.6 mW              132.7 mW
   ================================== ===================== =====================

The worst setup path of run 29 runs from ``u_reader.gr_pipe`` to the
reader's ``addr_entry_q[4]``; the merge into the banks' write data no
longer appears among the misses. The hold misses are the ``in_csi``
inputs into the demapper's skid registers at ff (-0.008 ns), which the
ECO's hold repair had read as met on the old wires.

5. Open
=======

* The estimate still reads far-pin slew on long met1 and met2 nets 20 to
  45% low against extraction, and the capture clock 0.19 ns late. The
  wire model was not fitted again.
* Each trial's antenna round after repair changed setup by up to 0.7 ns
  on the stage's own figures; its diodes and rerouted nets were not
  compared path by path.
* On run 27's routed database, 207 of the 547 sign-off slew pins lie
  behind ``buf_4`` channel buffers driving long nets (16 nets), and 331
  are diode pins. The ECO stage repairs slew with a 10% margin on the
  extracted parasitics (runs/eco_converge.rst, section 9).

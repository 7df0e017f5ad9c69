.. ===========================================================================
.. route_first.rst
.. First routed block: detailed routing, fill and GDS
.. ===========================================================================

===========================
First routed block
===========================

Run 14 of the run table: global routing, detailed routing, fill and GDS on
the clock-tree database of run 13, then ``make -k signoff`` on the result.
The scripts are those of commit 7a2b8fc.

Global routing
==============

Thirty extra iterations left 6,516 overflow, all of it in the channels
between macro rows and at the column gap, where the write data of the east
banks, the captured words of the west banks and the read addresses cross the
array on met1 to met3. The routes total 5.44 m. Repair on routed parasitics
and antenna repair both reroute incrementally, and on this database neither
ended (over 25 and over 10 minutes), so both were taken out of the stage.

.. code-block:: none

   met1            835492        220006           26.33%             3 /  1 / 1760
   met2            733481        221052           30.14%             1 /  3 / 3701
   Total          2595325        608818           23.46%             9 /  7 / 6516
   global_route: cell_clk slow setup slack -3.262
   global_route: cell_clk fast hold slack -0.848

Detailed routing
================

Each pass took 3 to 7 minutes on 8 threads. The violations fell from 59,814
to 6,689 in the five passes that the stage allows, which end the run in 31
minutes. A further pass was not tried.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 59814.
   [INFO DRT-0199]   Number of violations = 35720.
   [INFO DRT-0199]   Number of violations = 32345.
   [INFO DRT-0199]   Number of violations = 11044.
   [INFO DRT-0199]   Number of violations = 7422.
   [INFO DRT-0199]   Number of violations = 6689.
   [INFO ANT-0002] Found 654 net violations.
   [INFO ANT-0001] Found 905 pin violations.

.. table:: Routed wire by layer

   ======= ============
   layer   length (um)
   ======= ============
   met1    1,525,121
   met2    1,533,246
   met3    796,238
   met4    376,684
   ======= ============

Fill placed 363,708 filler cells, both supply nets were connected, and the
GDS was streamed with every LEF cell matched to its GDS.

Sign-off
========

``make -k signoff`` took 25 minutes with the hand-off views and the own
scripts beside it. Its verdict and failing checks:

.. code-block:: none

   FAIL  slack        34 of 48 items passed, 295 s
   FAIL  routing      4 of 14 items passed, 576 s
   FAIL  lvs          8 of 10 items passed, 903 s
   FAIL  drc          3 of 12 items passed, 1520 s
   SIGNOFF FAIL molfetta_tdi (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
   fail setup/func/ss_100C_1v60: -3.705 ns (at least 0), u_reader.addr_ring_base_q[1]$_DFF_P_/Q to u_writer.stage_bank_q[0][1]$_DFF_P_/D; 2859 of 20714 endpoints miss
   FAIL tree/insertion               6.800 ns at u_reader.loop_room_q$_DFF_PN0_/CLK, shortest 3.684 ns
   PASS hold_area 0.11%, limit 8.0%
   scan_shift: chains 8 flops 8884 mismatches 0
   reset_xprop: outputs 11 samples 4980 unknown 0 errors 0

Passed: lock, design, bench, coverage, mutants, gatesim, size, structure,
crossings, equiv, rtl, placement, macros, grid, power (119.9 mW), ir
(0.054%), corners, parasitics, sdc, constrained, exceptions and goals. Each
failing item stands in signoff/pending with its figure.

Diagnosis and next steps
========================

The channels are the bottleneck: 60 um between macro rows carry the
east-west traffic of the array on the two horizontal layers, while the
macros block met1 to met3 over their own area. Widening the channels within
the frozen outline (the array leaves about 100 um of the core's height), a
placement region that keeps the bank registers at the channel mouths, and
more router passes are the next runs. Timing repair and antenna repair on
the routed database are to follow as an ECO stage once routing is clean.

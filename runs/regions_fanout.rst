.. ===========================================================================
.. regions_fanout.rst
.. Cells of no unit placed by the registers that they drive
.. ===========================================================================

=====================================================
Cells of no unit and the write-data paths, run 22
=====================================================

1. Finding
==========

Run 22 placed the new RTL (byte-wise schedule writes) with the wire model
fitted to extraction (runs/rc_calibration.rst). Setup repair at the place
stage gave up with 2,122 endpoints failing:

.. code-block:: none

   final |  8 |  497 |  31 | 0 | 24 | +0.1% | -1.963 | -139.4 | -1782.1 | 2122 | u_bank7.wr_data_q\[10\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path runs from the writer's ``stage_bank_q`` to bank 7's
write-data register. Read by placed position, its gates sit alternately in
the west region (x 919 to 941 um) and the east region (x 2,422 to
2,440 um), so the path crosses the array five times, with 13 wire buffers
(3.6 ns) on one crossing alone:

.. code-block:: none

   _54028_        930.6  1030.9     channel_buf_16   2429.7   998.2
   _54095_        936.1   962.9     _54096_          2423.7   954.7
   _54102_       2422.4  1001.0     _54103_           929.7  1055.4
   channel_buf_577  1664.3  968.3   channel_buf_572  1680.4  1950.2

2. Cause
========

The gates carry no unit name, since synthesis is flat. flow/regions.tcl
gave such cells the region that most of their net neighbours had, and the
rest the side of the column gap on which the first placement had put them.
The banks' port registers are fixed in front of their macros and have no
region, so a gate between the writer's data and a bank register had few
voters and often fell to the first placement's side. This is the same
fault as the reader's loop-room path of run 21 (runs/setup_classes.rst,
class 6).

3. Fix
======

Cells of no unit now first take the region of the registers that they
drive, through up to ten levels of logic, and the banks' port registers
count as west, since the writer and the reader feed them. The vote of all
net neighbours and the first placement's side serve only cells that this
leaves open. The trial ran the scan, global placement and place stages on
run 22's power-grid database at 4 threads.

.. table:: Run 22's placement and the trial, slow corner, fitted wire model

   ============================================ =============== ===============
   figure                                       run 22          trial
   ============================================ =============== ===============
   cells fenced west, east (scan stage)         33,019, 3,412   33,249, 3,182
   cell_clk setup, global placement (ns)        -107.251        -51.427
   cell_clk setup after repair_design (ns)      -5.620          -4.355
   cell_clk setup after repair_timing (ns)      -1.925          -0.141
   failing endpoints after repair_timing        2,122           172
   setup TNS, report_tns (ns)                   -1,701.58       -2.44
   design area (um2)                            2,880,982       2,893,584
   ============================================ =============== ===============

The trial's worst endpoint is the reader's ``addr_entry_q[7]`` (class 4 of
the setup classes, a select of high fanout), which this change does not
touch. Run 23 is the full run with the fix.

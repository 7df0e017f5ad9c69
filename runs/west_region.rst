.. ===========================================================================
.. west_region.rst
.. Crowding in the west region: the array's offset and the layer adjustments
.. ===========================================================================

===========================================
Crowding in the west region, runs 17 and 18
===========================================

Where run 17's detailed routing stuck
=====================================

Run 17's detailed routing (runs/route_second.rst) went from 77,915 markers
after its first pass to 2,153 after its twelfth, and later passes took 20
to 28 minutes each. Its report after the tenth pass was read by location:
every one of its 3,175 markers lies in the west region, and they gather in a
few spots of 100 x 200 um in its north part (markers in 50 x 100 um bins):

.. code-block:: none

   y \ x  100  150  200  250  300  350  400  450  500  550  600  650  700
   1700     0    0    0    0    0    0  287  116    0    0    0   21   29
   1600     0    0    0    0    0    0  303  391    2    0    0    0    0
   1500     5  160  186   93    0    0    0    0    0    0    0    2    4
   1400   131  400    4    0    0    0    0    6    0    3    0   50   57
   1200     0    0    0    0   75  190    0    0    0    0    0    0    0

The nets named most often in the densest spot are the schedule table's
``u_schedule.shadow[*]`` and ``u_schedule.active[*]`` and the reset tree;
the cells there are nand2_1, o21ai_0 and sdfrtp_1 of the table's read and
copy logic. 547 of the 1,097 markers in that spot are met1 shorts.

Global routing at 0.2 on met1 and met2 had found room for these wires. At
0.45, 0.35, 0.15 and 0.10 on met1 to met4, without the clock nets, the same
placement gave 3,657 overflow, 2,696 of it in the west region and nearly all
of that in its north part, just where the detailed router stuck. That routing, with 10 congestion
iterations, served as the measure for the trials below.

The global placer's view of the west region
===========================================

The global placer counts the hard blockages over the channels, margins and
gap (608,871 um2) against each region, and so read the west region
(1,429,632 um2, 493,617 um2 of cells) as 60.1% full and raised its density
target from 0.45 to 0.61. Its routability mode then found 40% of all tiles
overflowing, inflated the west region's cells by 55% and raised the target
to 0.93. The placed density (cells over 50 x 100 um bins of the west region)
had a mean of 0.31 and a peak of 0.69.

Trials
======

The first three trials placed the design again from the scan database of run
17, the others from a new floorplan; each was measured by the global routing
above.

.. code-block:: none

   trial                                   bins mean / peak   overflow
   run 17 placement                        0.31 / 0.69        3,657
   routability mode off                    0.31 / 0.70        6,812
   routability mode off, padding 2 sites   0.31 / 0.70        7,674
   array 300 um east, routability on       -                  846
   array 300 um east, routability off      0.22 / 0.56        1,133
   array 200 um east, routability on       0.24 / 0.55        205

Without the routability mode the schedule table packed into one block in
the north-west. Moving the array east gave the west region the area that
the east region did not use (it held 7% of the cells' area): at 200 um, the
west region is about 940 um wide and the east region about 540 um. The
first tries at 200 and 300 um stopped in the scan stage's placement
(GPL-0305, the placer diverged) because the gap blockage and the split of
unassigned cells between the regions were taken at the core's middle, which
then fell inside the west column; both now use the array's middle.

The 200 um offset was taken into the flow (commit 9eca0b1) together with
the stricter layer adjustments. The scan, placement and clock-tree stages of
run 18 were built from it; the clock-tree stage met hold (+0.055 ns) and
missed setup by 0.079 ns at cell_clk on the placement estimate, against
-0.646 ns in run 17.

The layer adjustments
=====================

Run 18's global routing at 0.45, 0.35, 0.15 and 0.10 left 282 overflow, but
its estimate put cell_clk setup at -8.138 ns and hold at -1.631 ns. The
worst paths showed why: the router had detoured the nets along the
channels, the clock trunk among them.

.. code-block:: none

   Fanout  Cap    Slew   Delay  Time
      5    1.215  1.779  1.301  2.379 ^ clk_trunk_1/X (clkbuf_16)
      4    0.111  0.222  1.633  4.012 ^ clk_branch_gap_north/X (clkbuf_16)
      1    1.141  2.811  1.858 16.830 ^ channel_buf_66/X (clkbuf_8)
      1    0.191  0.349  2.658 19.488 ^ wire1317/X (buf_16)

The same clock-tree database was routed again at two other settings (worst
cell_clk paths on the global-routing estimate; the path-delay group, which
holds the flow-only scan_en budget, read -2.147 ns at the stock values):

.. code-block:: none

   met1  met2  met3  met4   trunk net    cell_clk setup   hold (ff)
   0.45  0.35  0.15  0.10   1.215 pF     -8.138           -1.631
   0.45  0.35  0.10  0.05   0.267 pF     -4.678           -0.379
   0.20  0.20  0.10  0.05   0.258 pF     -1.139           -0.249

Run 18 was stopped in its global-routing repair, and the flow went back to
the stock values (commit 45153a2); the west region's crowding is met by the
array's offset. Run 19 is ``make -k signoff`` from a clean checkout of that
commit.

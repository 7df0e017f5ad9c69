.. ===========================================================================
.. global_route_first.rst
.. Global routing overflow and the scan chain order
.. ===========================================================================

=================================================
Global routing: overflow and the scan chain order
=================================================

Runs 10 to 12 of the run table, all on met1 to met4.

Run 10: overflow in the west region
===================================

The first global routing, on the clock-tree database of run 8, ran its extra
iterations at about one a minute. Trial routes of the same database with five
iterations gave the figures below. The overflow lay in the west region, most
of it between x = 250 and 750 um and y = 750 and 1,250 um. The west region's
average cell density there was only 32%, so the placement target of 0.60 and
a wirelength-driven placement were suspected.

.. code-block:: none

   layer adjustments 0.45 0.35 0.15 0.10   Total overflow 205553   wirelength 8019939 um
   layer adjustments 0.20 0.20 0.10 0.05   Total overflow 132204   wirelength 7913886 um

Run 11: spread, routability-driven placement
============================================

With a density target of 0.45, routability-driven global placement and the
stock layer adjustments, the stage was run again. After 30 extra iterations
the overflow was still 135,725 and the routes had grown to 13.5 m, with
detours that took cell_clk to -32.5 ns and hold to -4.1 ns. The run was
stopped.

.. code-block:: none

   met1            835411        503321           60.25%             9 /  2 / 42142
   met2            733481        507412           69.18%             2 / 12 / 54006
   Total          2595244       1501389           57.85%            24 / 25 / 135725

Run 12: chains stitched by the placed position
===============================================

The nets into the scan flops' SCD pins had 1.50 m of the 6.43 m of
half-perimeter wirelength of the placed design, about 170 um a hop. The scan
stage had ordered the chains by an initial placement only, and the flops
then moved. Three placements from the scan database, each followed by five
iterations of global routing, separated the causes:

.. table:: Overflow after five routing iterations

   ============================================= ================= =============
   variant                                       overflow          placed area
   ============================================= ================= =============
   chains by initial placement (as run 11)       36,003 or more    +100% inflated
   the same, with hard blockages in the channels 84,282 or more    +96% inflated
   chains by a full global placement             4,238             +5.4% inflated
   ============================================= ================= =============

The first two counts are the sums of the first 20,000 markers that the
router writes, so they are lower bounds. The scan stage now runs a full
wirelength-driven placement before it orders the chains, and the blockages
were not kept. What overflow remains lies around the write channel and the
column gap.

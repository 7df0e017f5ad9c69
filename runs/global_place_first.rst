.. ===========================================================================
.. global_place_first.rst
.. First global placement of the full design
.. ===========================================================================

================================
First global placement
================================

1. Run
======

The full design at ROWS = 123 was taken through the project's floorplan,
power grid, scan and wirelength-driven global placement stages (``make gpl``,
8 threads). The floorplan stage reported:

.. code-block:: none

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2960.100 1980.160 ) um
   [INFO IFP-0101] Core BBox: ( 11.040 10.880 ) ( 2949.060 1969.280 ) um
   [INFO IFP-0104] Effective utilization:                0.460
   floorplan: cells 368919 um2, macros 2276308 um2, core 2938.0 x 1958.4 um, utilization 45.97%

The scan stage stitched eight chains, six on cell_clk of 1,454 flops each,
one on fec_clk of 68 and one on pclk of 92. Global placement reported:

.. code-block:: none

   [INFO GPL-1002] Placed Cell Area            516322.9045
   global_place: cell_clk slow setup slack -204.259
   global_place: cell_clk fast hold slack 0.096
   global_place: fec_clk slow setup slack -6.197
   global_place: pclk slow setup slack -5.557

2. Diagnosis
============

The setup figures are those of an unbuffered netlist. The worst slews, read
with ``report_check_types -max_slew``, are on the write-data nets, each driven
by one gate to the write registers of all eight banks across the array
(27.75 ns of slew against a limit of 0.75 ns). They are repaired by the
placement stage's repair_design, so the figures are not a judgement of the
RTL's timing.

3. Open
=======

The place stage's repair_design, run after buffer_ports with fanout, slew
and capacitance margins, had not finished after 40 minutes in two attempts.
A plain repair_design on a copy of the same database finished in 26 minutes
on 4 threads and left cell_clk at -9.26 ns, which led to the synthesis
change recorded in synthesis_adders.rst. Why the margined repair stalls was
not found in this session.

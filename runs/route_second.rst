.. ===========================================================================
.. route_second.rst
.. Routing of the fenced placement, run 17
.. ===========================================================================

==========================
Routing, second full run
==========================

Run 17 of the run table: ``make -k signoff`` from the committed scripts of
6740891 and 5684c30, in a build folder where synthesis was reused (the RTL
and its settings did not change) and every later stage was rebuilt.

Global routing
==============

Global routing of the database with the clock tree left 343 overflow, all
in single tiles at macro edges, against 6,516 in run 14. Repair on the
routed parasitics then inserted 491 buffers, resized 413 cells and added 4
hold buffers; the repaired netlist was routed again in full.

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            836169        253260           30.29%             0 /  0 /  0
   met2            726320        272015           37.45%             0 /  1 / 48
   met3            628674        149653           23.80%             2 /  1 / 124
   met4            394222         99464           25.23%             1 /  3 / 126
   Total          2585385        774392           29.95%             3 /  5 / 298

   rerouted: cell_clk slow setup slack -2.38
   rerouted: cell_clk fast hold slack -0.15

The global-routing estimate puts cell_clk setup at -2.38 ns, while the same
database read with placement parasitics meets setup by 0.06 ns at every
cell_clk endpoint. The difference lies in nets that route round the macros
and in the estimate's layer resistances; the slack after extraction is
sign-off's.

Two attempts in this stage were dropped, each after a trial on a copy of
the clock-tree database:

- Repair under ``global_route -start_incremental`` made no progress in 10
  minutes, as in run 13, so the repaired netlist is legalized and routed in
  full (4 minutes).
- ``repair_antennas`` found 2,250 nets at a 30% ratio margin, inserted 4,924
  diodes and 790 jumpers, and then stopped on congestion (GRT-0232). The
  detailed-routing stage repairs antennas against its own wires instead.

Detailed routing
================

The router's markers after each pass, from the first (bounded at 30 passes):

.. code-block:: none

   77915 50937 48564 23360 15571 11205 7864 7033 6142 5160 3175 2153

The report written after the tenth pass holds 3,175 markers: 2,105 shorts
and 1,064 spacing markers, 2,197 on met1, 884 on met2, 87 on met3 and 3 on
met4. The later passes took 12 to 20 minutes each, so the stage had not
ended when this record was written; its end, the antenna repair after it and
the sign-off of run 17 are not in this record.

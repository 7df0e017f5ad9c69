.. ===========================================================================
.. synthesis_adders.rst
.. Adder mapping and the reader's accumulator path
.. ===========================================================================

=====================================
Adder mapping and the reader's paths
=====================================

1. Finding
==========

After repair_design on the first global placement (run 2), cell_clk missed
by 9.26 ns at the slow corner. The worst path, read with report_checks, runs
from the reader's granted pipe through the ring-base accumulator of the
convolutional walk into ``u_reader.ring_base_q``:

.. code-block:: none

   u_reader.gr_pipe$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)        1.68
   ...
   _39313_/COUT (sky130_fd_sc_hd__fa_1)                   1.04     9.79
   _39315_/COUT (sky130_fd_sc_hd__fa_1)                   1.07    10.87
   _39312_/COUT (sky130_fd_sc_hd__fa_1)                   1.06    11.93
   ...
   u_reader.ring_base_q[23]$_DFFE_PN0P_/D                          20.60

The adders were mapped by the platform's adder map to ripple chains of
``fa_1`` cells, about 1 ns a bit at ss. The synthesized netlist alone, timed
with ideal clocks and no wires, already missed by 6.78 ns on the same
registers.

2. Fix
======

The adder map was turned off and ABC left to map for delay (flow/config.mk).
The synthesized netlist was then timed the same way.

.. table:: Synthesis at ROWS = 123, ss, ideal clocks, no wires

   ==================== ========= ============ ================ =================
   setting              cells     area um2     cell_clk WNS     worst endpoint
   ==================== ========= ============ ================ =================
   platform adder map   27,281    2,643,472    -6.78 ns         ring_base_q[168]
   no map, ABC delay    37,102    2,642,927    +1.42 ns         queue_q[1][58]
   ==================== ========= ============ ================ =================

The cell count rises by 9,821 at the same area, because ABC builds the
adders from small gates. The count is now 37,102, near the requirements'
estimate of 38,000, and ROWS stays at 123.

3. Not yet run
==============

Placement with timing repair on the new netlist has not been run in this
session, so the placed slack of the specification's target (cell_clk no
worse than -0.6 ns) is still open.

.. ===========================================================================
.. synthesis_rows.rst
.. First synthesis and the choice of ROWS
.. ===========================================================================

==============================
First synthesis and ROWS
==============================

1. Run
======

The full RTL, with all eight macros, both row tables, the 32-entry schedule
and the 32-entry FIFO, was synthesized by the flow's Yosys step with the
project's settings at three values of ROWS. The RTL was that of the working
tree before the first RTL commit (the source hash of the RTL files is noted
below). Each run took about 2 minutes 40 seconds on 4 threads:

.. code-block:: none

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ROWS=<n> synth

2. Results
==========

The cell counts below include the eight macros. Area is the Yosys chip area
in square micrometres, macros included (the macros take 2,276,000).

.. table:: Synthesized size against ROWS

   ===== ======== ============ =========== ============
   ROWS  cells    area um2     flip-flops  clock gates
   ===== ======== ============ =========== ============
   64    25,370   2,595,499    5,235       126
   120   27,189   2,642,130    6,467       238
   123   27,281   2,643,472    6,533       244
   ===== ======== ============ =========== ============

3. Decision
===========

Every value in the accepted range gives fewer than 38,000 cells, so the
count alone would choose 128. The capacity bound of the specification,
section 2.3, lets one convolutional pipe at M = 1 fit its bank only up to
123 rows (banks 0 and 1 are then exactly full, and 124 rows needs 528
words), as the reference model's capacity table shows. ROWS is therefore
set to 123, the value nearest 38,000 cells that every configuration of one
pipe at M = 1 can use. The standard-cell area at 123 rows is about
0.367 mm2, close to the plan's 0.35 mm2, so the outline of the
specification, section 6.1, stands at about 2,934 um by 1,956 um of core.

The count is about 10,700 cells below the requirements' estimate of 38,000.
The row tables hold 11 bits an entry, against the plan's 13, and the
schedule and FIFO are as planned. Buffers, taps and repair add to the
count after synthesis.

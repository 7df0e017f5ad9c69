.. ===========================================================================
.. clock_tree_first.rst
.. First scripted cell_clk trunk and the skew schedule targets
.. ===========================================================================

==============================
Clock tree, first builds
==============================

Runs 7 to 9 of the run table. ``flow/cts.tcl`` builds the cell_clk trunk of
the plan by script: a repeater at the southwest pin, repeaters along the path
north through the west region and east along the write channel, and a tap
buffer for each region (west, array, east) and each scheduled group. The
tree builder then builds the subtree of each tap, the fec_clk and pclk trees,
and the gated row-table branches, which must be listed by name.

Run 7: repeaters every 450 um
=============================

Every sink was over the 4.0 ns insertion limit. A clkbuf_16 stage costs 0.31
to 0.46 ns at the slow corner even with a light load, so the trunk itself took
2.7 ns to the column gap, and the subtree of the west tap had five levels.

.. code-block:: none

   cts: tap west         target 3.000 mean 4.537 latest 4.713
   cts: tap east         target 3.000 mean 5.705 latest 5.754
   cts: tap macro_clock  target 3.000 mean 5.933 latest 6.178

The macro clock pins of one leaf lay up to 1 mm apart, with a 0.63 ns
transition at the pin. The tree builder also stopped on two points of the
script: nets with escaped brackets in their names (CTS-0056), now renamed
``clk_gated_N``, and its dummy-load cell (CTS-0118), now switched off.

Run 8: repeaters every 1,000 um, taps per macro column
========================================================

The repeaters stand 1,000 um apart and a junction adds none, which took the
trunk to the write channel from 2.7 to about 1.9 ns. The groups that span the
array (macro clock pins with their port registers, and read capture) get a
tap for each macro column, and each macro clock pin gets a clkbuf_8 beside
the macro. Long subtree legs get repeaters every 400 um.

.. code-block:: none

   cts: tap west         mean 3.929 latest 4.117
   cts: tap array        mean 3.870 latest 3.972
   cts: tap east         mean 4.028 latest 4.063
   cts: tap macro_clock_east mean 4.268 latest 4.358
   cts: tap macro_clock_west mean 4.242 latest 4.328
   cts: tap read_capture_east mean 3.763 latest 3.839

The schedule targets were then set from these figures (macro clock and loop
4.25 ns, read capture and ordinary sinks 4.00 ns), with their reasons in
``flow/skew_schedule.tcl``.

Run 9: on the spread placement
==============================

After the placement was spread for routing (runs/global_route_first.rst),
every tap came out 0.1 to 0.4 ns later, and the loop flops, which the placer
spreads along 1.6 mm of the write channel, reach 4.8 ns.

.. code-block:: none

   cts: tap west         target 4.000 mean 4.164 latest 4.404
   cts: tap east         target 4.000 mean 4.439 latest 4.536
   cts: tap loop         target 4.250 mean 4.397 latest 4.806
   cts: tap macro_clock_west target 4.250 mean 4.404 latest 4.476
   cts: tap read_capture_west target 4.000 mean 4.065 latest 4.079
   cts: 4 schedule pads
   cts: cell_clk slow setup slack -1.073
   cts: cell_clk fast hold slack 0.051

.. table:: Before and after, latest cell_clk sink at the slow corner (placement estimate)

   ========== =============== ===================== ==============
   run        trunk step      latest sink (ns)      limit (ns)
   ========== =============== ===================== ==============
   7          450 um          6.18                  4.0
   8          1,000 um        4.36                  4.0
   9          1,000 um        4.81                  4.0
   ========== =============== ===================== ==============

Open: the insertion limit is missed by about 0.8 ns. The causes found are the
stage delay of the trunk, the depth of the west subtree (3,800 sinks) and the
spread of the loop flops, which the plan places in the column gap but no
placement region holds there. The worst setup path after the tree is the
reader's ring-base update (``u_reader.gr_pipe`` to ``u_reader.ring_base_q``,
an 11-bit add and saturate behind a branch mux, 10 ns of logic), which
repair did not close.

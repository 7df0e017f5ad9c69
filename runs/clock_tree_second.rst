.. ===========================================================================
.. clock_tree_second.rst
.. cell_clk tree on the fenced placement: branches, bands and channel taps
.. ===========================================================================

==============================
Clock tree, second builds
==============================

Run 16 of the run table, a series of clock-tree builds on the placed
database of run 15 (runs/channels.rst), read at the clock-tree stage with
placement parasitics at the slow corner. The figures are late arrivals at
the clock pins, mean and latest per tap, before the schedule pads unless
stated.

Cause
=====

On the new placement the first build put the latest sink at 5.16 ns. The
arrival at each trunk repeater's input showed where the time went:

.. code-block:: none

   clk_trunk_pin   in 0.047 out 0.504 at 11 30
   clk_trunk_0     in 0.526 out 1.309 at 376 650
   clk_trunk_1     in 1.346 out 2.185 at 1037 990
   clk_trunk_2     in 2.216 out 2.759 at 2038 993

A clkbuf_16 stage should cost 0.35 to 0.5 ns here, but the second and third
took 0.78 and 0.84 ns, because every tap hung on the trunk net: the six west
taps strung over 1,300 um of the west region, and the array taps along the
write channel. The array groups had one tap per macro column, whose subtree
climbed 900 um up and down the gap to the outer margins (1.5 to 2.2 ns of
subtree), and the loop tap stood at the middle of flops split between the
west region and the gap.

Changes
=======

Each change was kept only where the next build showed a gain.

- The trunk repeaters drive only the next repeater and branch buffers at
  the junctions. The west region's taps hang from two branches (north and
  south of the junction), the array taps from branches up and down the gap,
  and the east region's taps from the end of the trunk. Trunk stages fell to
  0.46 to 0.55 ns.
- The west and east regions are cut into bands of about 700 and 350 sinks,
  each with a tap at its mean height on the region's branch.
- The macro-clock and read-capture groups have a tap for each channel or
  margin that their sinks face and each side of the gap, at the gap.
- The south margin lies beside the clock pin, so its taps hang from a branch
  that runs along the margin from the pin's repeater (macro clock p0, 4.15 to
  4.22 ns before, 3.45 to 3.52 after, run 16f).
- The north margin's taps have a branch of their own up the gap.
- With the loop flops fenced to the west region (runs/channels.rst), the
  loop tap stands among them: 3.46 to 3.54 ns, from 4.95 to 5.16.
- Tried and dropped: repeaters every 700 um (no gain, one more stage to the
  east), array taps at the middle of each macro column (0.1 ns later than at
  the gap).

.. table:: Latest sink by tap group at the clock-tree stage, slow corner (ns)

   ============================ ====== ====== ====== ====== ====== ====== ======
   tap group                    16a    16b    16c    16d    16e    16f    17
   ============================ ====== ====== ====== ====== ====== ====== ======
   west region bands            4.27   3.73   3.89   3.89   3.89   3.91   3.91
   east region                  4.33   5.02   4.40   4.02   4.02   4.03   4.05
   loop                         5.16   3.66   3.63   3.75   3.75   3.54   3.54
   read capture                 4.15   4.15   4.15   4.06   3.86   3.86   3.66
   macro clock, south margin    5.11   4.63   4.61   4.49   4.22   3.52   3.97
   macro clock, north margin    5.11   4.63   4.60   4.54   4.24   4.25   4.19
   macro clock, write channel   5.11   4.28   4.28   4.13   3.96   3.97   3.98
   ============================ ====== ====== ====== ====== ====== ====== ======

The builds: 16a taps strung on the trunk, one array tap per macro column;
16b branch buffers, repeaters every 700 um, one array tap per channel; 16c
repeaters every 1,000 um; 16d east region in bands of 350 and the tree
builder's buffers every 800 um; 16e one array tap per channel and side of
the gap; 16f the south margin's branch from the pin; 17 the north margin's
own branch and the schedule pads.

Run 17 is the committed tree, with the schedule pads that bring each early
tap up to its target (macro clock 3.85 ns, read capture 3.65, loop and
ordinary sinks 3.60).

Open
====

The north margin's macro-clock taps still reach 4.06 to 4.19 ns, over the
4.0 ns limit, and the east region 4.05 ns. The macro-clock group spans 3.84
to 4.19 ns, wider than its 0.25 ns window on the north margin side. These
are placement estimates; the check on the routed database with extracted
parasitics is the project's check-clock script, whose figure is in the
README.

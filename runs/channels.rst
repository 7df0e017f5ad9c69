.. ===========================================================================
.. channels.rst
.. Routes across the macro array: port registers, fences and channel ends
.. ===========================================================================

==================================
Routes across the macro array
==================================

Run 15 of the run table. Run 14 left 6,516 overflow after global routing, and
the record of that run put it down to the width of the channels between the
macro rows. The congestion report of run 14 was read tile by tile against
the macro boxes, and it says otherwise: 5,828 of the 6,516 lie in tiles
inside the macros, where every layer has zero capacity, along 240 nets that
run straight across a macro row. The channels themselves carried little
overflow (104 in the write channel, 153 vertical in the column gap).

.. code-block:: none

   violation type: Vertical congestion
       srcs: net:net4260
       comment: capacity:0 usage:1 overflow:1
       bbox = (1070.4000, 738.3000) - (1077.3000, 745.2000) on Layer -

   net4260: wire4260/A (buf_6) at 1078,971   wire4261/X (buf_6) at 1064,533

Three causes were found in the placed database of run 14.

- The placer is not told that a macro blocks wires, so the capture flops of
  bank 1 sat on its write side in the write channel, 400 um of macro away
  from the ``dout1`` pins that they capture.
- The read mux, the writer's merge and its stage registers sat in the write
  channel and the column gap, where their connections to all eight banks are
  shortest as the crow flies: 24,081 um2 of cells in the write channel and
  24,183 um2 in the gap.
- Repair places buffers along a Steiner tree of the net's pins. A net with
  pins in two channels has a tree across the macro between them, so repair
  put a buffer in each channel and global routing could only cross the macro
  or overflow the gap.

Fixes
=====

All three are fixed by scripts that find the macros by query.

``flow/port_registers.tcl`` (scan stage) puts every register that drives or
captures a macro pin, and the inverter in front of each select pin, in the
first free row outside the macro's halo in front of that pin, and fixes it
for global placement. Hard placement blockages then cover each channel and
margin over the macro columns and the column gap for as long as the global
placer runs. The global placer takes no notice of soft blockages: 4,663
cells were placed inside soft ones in a trial.

``flow/regions.tcl`` (scan and global placement stages) fences each unit to
the region that the floorplan gives it: the writer, reader, row tables,
schedule, demapper, compressor and register file to the west region, the
FIFO, read mux and decompressor to the east. Cells of no unit follow the
majority of the cells that they connect to.

``flow/channel_buffers.tcl`` (place stage, ahead of repair) cuts every net
whose pins span a macro into nets that each lie in one channel segment or in
one of the three open columns (west region, column gap, east region), with a
buffer where the channel meets the column. The junction buffers at one
channel end are spread over its height in eight tracks.

The floorplan also moved each macro row so that its top edge lies 0.8 um
above a global-routing tile boundary. A tile that holds a macro edge and
little channel has almost no capacity but must take the edge's pins. This
widened the channels from 62.2 to 66.5 um within the frozen outline.

Trials
======

Each trial was judged by global routing of the placed database with the
clock nets left out and 10 congestion iterations.

.. table:: Global-routing overflow of the trials, placed database

   ======================================================= ========== ==================
   placement                                               overflow   cell_clk WNS (ns)
   ======================================================= ========== ==================
   run 14, no fences                                       6,516 *    +0.036
   port registers, channel blockages, junction buffers     5,127      +0.052
   and the column gap blocked                              1,632      -2.744
   and west and east fences by unit                        136        +0.071
   ======================================================= ========== ==================

\* run 14's figure includes the clock tree and 30 iterations.

With the gap open, the reader's logic filled it and the gap's vertical
tracks overflowed (1,555 of the 5,127). With the gap blocked, the placer put
the writer's stages and a third of the reader east of the array, so their
paths crossed it twice; the overflow then lay at the east end of the write
channel and setup missed by 2.7 ns. With both fences, what is left lies in
single tiles at the macro edges, where the pins are.

Not checked here: the junction buffers add 1,525 buf_4 cells (about
11,000 um2, 3% of the standard-cell area) and one or two stages to each
path across the array; setup was met at placement with them in place.

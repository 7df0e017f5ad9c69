.. ===========================================================================
.. capture_placement.rst
.. Port registers at the macro pins, and channel-net slew
.. ===========================================================================

==============================================
Port registers at the macro pins, channel nets
==============================================

Each ``dout1`` pin of a bank drives only its capture register
(``u_bankN.cap_data``), and the macro's view allows 27.56 fF on it. Sign-off
of run 21 found 26 ``dout1`` pins over that limit at ss, all on banks 0, 2, 4
and 6, with the worst at bank 2:

.. code-block:: none

   u_bank2.u_sram/dout1[23]   27.559999  270.539917 -242.979904 (VIOLATED)
   u_bank6.u_sram/dout1[9]    27.559999  144.272324 -116.712318 (VIOLATED)
   u_bank4.u_sram/dout1[7]    27.559999  110.692802  -83.132797 (VIOLATED)

Cause
=====

The registers are not far from their pins. In run 21's placed database the
register of ``u_bank2 dout1[23]`` stands 28 um east of the pin and one row
above the halo. The net is long because the route goes round the macro:
in the detailed routes it leaves the pin on met3 along the macro's top
edge, 440 um west past the macro's corner, back through the channel above,
and east again, 1,150 um of wire for a 28 um connection. Run 21's
congestion report gives the reason:

.. code-block:: none

   violation type: Vertical congestion
       srcs: net:u_bank0.dout1\[14\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (1242.0000, 476.1000) - (1248.9000, 483.0000) on Layer -

All 42 overflows of run 21's global routing are ``dout1`` nets of banks 0
and 4, at the tile just above the macro's top edge. Banks 0, 2, 4 and 6
have ``dout1`` on their top edge. The macro's obstructions reach 0.62 um
below that edge, so with the edge 0.8 um above a tile boundary (the
floorplan's ``top_offset``) the obstructions end 0.18 um inside the tile
that holds the pins, and the global router then gives that tile no
vertical capacity out. Pins on a macro's bottom edge lie 5.16 um above a
boundary, in a tile that holds the obstructions' bottom, and are not
blocked. Each such net has either to overflow there (banks 0 and 4) or to
run along the edge to the macro's corner (banks 2 and 6). The edge row
also carries other nets that way: the channel net ``cap_data[120]`` of
run 21 takes the same path and reads 2.24 ns at sign-off (below).

A second, smaller cause is in ``flow/port_registers.tcl``. The registers
(``sedfxtp_1``, 13.8 um) are wider than the pin pitch (12.2 um on
``dout1``), and the script searched each row sideways without limit before
it tried the next row out, so that each register sat 1.5 um further along
than the one before: 24 um from its pin on average, 45 um at
``dout1[31]``. The write registers in front of ``din0``, which lie closer
together, sat 70 um from their pins on average and up to 181 um.

Fix
===

``flow/port_registers.tcl`` now searches a row sideways by at most half
the register's width, so that the register still covers its pin, and goes
on to the next row out before it searches further. Neighbouring registers
now alternate between two rows, each over its own pin.

The tile fault needs the macro rows moved, not the registers. A trial on
run 21's ``6_shift_hold.odb`` moved the eight macros 0.5 um up (the top
edges then lie 1.3 um above a tile boundary, the bottom edges 5.66 um
above one) and routed it globally with the flow's layer settings. The
proposed change is ``top_offset`` from 0.8 to 1.3 in
``flow/floorplan.tcl``, which this record does not make.

Results
=======

The distance of each port register from its pin (centre to centre, along
the edge) was measured in the placed database of run 21 and in a placed
database made in this session by the scan, global placement and place
stages from run 21's ``3_pdn.odb`` with the changed script.

.. table:: Port registers from their pins, placed database

   ============== ================= ================= ==================
   pins           run 21 mean (um)  run 21 worst (um) changed mean/worst
   ============== ================= ================= ==================
   ``dout1``      23.7              44.6              3.2 / 7.2
   ``din0``       69.7              181.5             2.5 / 6.5
   ============== ================= ================= ==================

Global routing of run 21's clock-tree database with the macros in place and
moved 0.5 um up gave the following.

.. table:: Global routing of run 21's 6_shift_hold.odb, with and without the 0.5 um move

   ======================================== ========== ===========
   figure                                   run 21     moved 0.5 um
   ======================================== ========== ===========
   overflow after 30 iterations             161        0
   ``dout1`` pins over 27.56 fF (estimate)  44         10
   pins over the 0.75 ns slew limit         840        649
   write-port pins over 0.75 ns             88         63
   cell_clk setup slack at ss (ns)          -1.028     -0.907
   ======================================== ========== ===========

The ten ``dout1`` pins left over the limit in the moved trial are bits 26
to 31, whose registers had drifted most along the row. The global router's
``-grid_origin`` was tried first, to move the tiles instead of the
macros, but OpenROAD reports the origin and then routes exactly as without
it (same wirelength and vias).

Channel nets
============

Sign-off of run 21 found 2,364 pins over the 0.75 ns slew limit at ss, the
worst at a junction buffer's input:

.. code-block:: none

   channel_buf_234/A          0.750000    2.243543   -1.493543 (VIOLATED)
   u_bank3.cap_data[24]$_DFFE_PP_/Q   (driver, sedfxtp_2)

Its net runs from bank 3's capture register in the channel below bank 3 to
the junction at the column gap, 240 um away, but is routed over 1,528 um:
west to the west column, down to bank 2's top edge and east along the
blocked tile row above it. Two causes add up. The routes detour at the
macros' top edges as above. And the channel nets are repaired at placement
with no margin, although their routed slew reads more than the placement
estimate: over all 1,505 junction inputs of run 21, the extracted slew is
1.24 times the placement estimate at the median and 1.82 times at the 95th
percentile. The 113 inputs over 0.75 ns after routing had 0.24 to 0.70 ns
(median 0.60) at placement. Global routing repairs slew again, but then
legalizes and routes the whole block again, and the new routes are not
repaired: ``channel_buf_234/A`` read 2.02 ns at the end of run 21's global
routing stage.

``flow/place.tcl`` now repairs the nets into and out of the junction
buffers once more after the general repair, with a 45% slew margin
(0.41 ns, the limit over 1.82) and a 20% capacitance margin, with every
other net held by ``set_dont_touch``. In this session's placement it found
638 slew violations on the 2,406 channel nets, resized 511 cells and
inserted 153 buffers.

The junction inputs were read at placement and on the global-routing
estimate (30 congestion iterations, the flow's layer settings, ideal
clocks) for run 21's placed database and for this session's, which has
both changes.

.. table:: Junction inputs (channel_buf_*/A) and port pins, placed databases

   ============================================== ========== ==========
   figure                                         run 21     changed
   ============================================== ========== ==========
   junction inputs over 0.41 ns, placement        465        17
   junction inputs over 0.75 ns, global routes    89         17
   worst junction input, global routes (ns)       2.73       0.87
   write-port pins over 0.75 ns, global routes    109        45
   all pins over 0.75 ns, global routes           2,028      1,742
   ``dout1`` pins over 27.56 fF, global routes    40         41
   cell_clk setup slack, placement (ns)           -0.051     -0.200
   cell_clk setup slack, global routes (ns)       -1.023     -1.608
   design area (um2)                              2,863,392  2,867,432
   ============================================== ========== ==========

The ``dout1`` loads do not move with the registers alone, because the
tile fault stands until the macros move. Setup on the global-routing
estimate is 0.59 ns worse in the changed placement. At placement its worst
endpoint is ``u_bank7.rd_addr_q[7]`` (-0.200 ns), the reader's read address
to the east column (class 5 of the record of setup classes), a path of two
junctions that the channel repair may have lengthened. The worst path on
the global-routing estimate was not read, so the cause of the loss is
open.

Not checked
===========

The changed placement was not carried through clock tree, routing and
sign-off in this session, so the ``dout1`` load and the slew after
detailed routing are not measured, nor is the setup loss explained. The 0.5 um move was tried on a copy of one database only,
without a new floorplan, power grid or legal placement.

Taken into the flow
===================

The port-register placement and the 0.5 um move of the macros
(``top_offset`` 1.3 in the floorplan) went into the flow for run 22. The
channel repair with its 45% margin did not: its ratio of 1.24 at the
median was measured against the platform's nominal wire model, which the
flow no longer uses (runs/rc_calibration.rst), and its 0.59 ns of setup
loss is unexplained. The ECO stage repairs slew on the extracted routes.

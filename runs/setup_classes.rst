.. ===========================================================================
.. setup_classes.rst
.. Run 21's failing setup endpoints, by class and cause
.. ===========================================================================

==========================================
Setup endpoints of run 21 by class
==========================================

Run 21's detailed-routing database was timed at the slow corner with its own
extracted parasitics (``8_detail_route_slow.spef``, the kit's OpenRCX max
rules) and the functional constraints read as sign-off reads them
(``::test_controls_free`` 0, ``::clock_tree_built`` 1), in OpenROAD with the
loading of ``flow/eco.tcl``. It gives sign-off's figures:

.. code-block:: none

   extracted: cell_clk slow setup slack -1.742
   tns max -1081.29
   paths: 1162

Each failing endpoint was taken with its worst path and binned by the
register group at each end (unit and register name, bit index dropped).

Classes
=======

The classes below cover all 1,162 endpoints. TNS is the sum of the
endpoints' slack in the class.

.. table:: Failing setup endpoints of run 21 at ss, by class

   == =========================================== ========= ========== ==========
   #  start group to end group                    endpoints worst (ns) TNS (ns)
   == =========================================== ========= ========== ==========
   1  ``u_regs.sched_strb``, ``u_regs.cap_addr``  992       -1.742     -1001.0
      to ``u_schedule.shadow``
   2  ``u_regs.sched_strb``, ``u_regs.cap_addr``  82        -1.506     -45.5
      to other ``u_regs`` and ``u_schedule``
      registers
   3  ``u_demapper.fetch`` to ``u_demapper``      34        -1.312     -18.7
      ``cur_*`` and ``next_*``
   4  ``u_reader.gr_pipe`` to ``addr_entry_q``,   20        -0.722     -6.8
      ``loop_merge_valid_q``, ``ring_base_q``,
      ``rd_col``
   5  ``u_reader.addr_ring_base_q`` and           27        -1.007     -7.0
      ``addr_entry_q`` to ``u_bank*.rd_addr_q``
   6  ``u_reader.addr_kind_q`` to                 1         -1.307     -1.3
      ``u_reader.loop_room_q``
   7  ``u_bank3.cap_data`` to                     2         -0.662     -0.9
      ``u_bank4/7.wr_data_q``
   8  ``u_regs.p1_mode`` to                       4         -0.041     -0.1
      ``u_reader.read_word_q``
   == =========================================== ========= ========== ==========

Causes
======

Class 1 is the register file's write into the schedule's shadow table, a
read-modify-write through a 32-way mux. The RTL is being changed to per-byte
enables, and no placement fix is proposed for it.

Class 2 shares the first 16 stages of class 1, the decode of the write
strobe. Within it, ``_39420_`` (``a21oi_4``) drives 151 fF of wire to a wire
buffer with a 1.63 ns transition (1.41 ns of delay), and sign-off lists that
pin among its slew violations. That net is not a channel net, so the slew
margin that placement now gives the channel nets does not reach it. Fix:
a slew margin in the repair after the last global route, or the RTL change
of class 1 if it removes the decode.

Class 3 reads a schedule entry by the demapper's fetch index. The path leaves
``u_demapper.fetch[1]`` at (264, 1474) um, passes 11 buffers (5.2 ns) on its
way into the schedule's part of the west region as far as (599, 1874) um and
returns to ``cur_start`` near (114, 1409) um, about 1.2 mm of travel, with
two ``nand2_1`` gates driving 37 and 48 fF at 0.54 and 0.77 ns. The
demapper's cells span y 843 to 1621 um while the schedule's span y 1121 to
1945 um. Fix: fence the demapper's registers inside the schedule's part of
the west region (``flow/regions.tcl``) so that the index and its results
stay at the table, and let setup repair size the mux's gates against the
routed wires.

Class 4, the reader's ``addr_entry_q`` endpoints, is a select of high
fanout. ``u_reader.gr_pipe`` reaches 203 gates over 450 by 700 um of the
reader and both row tables (x 241 to 688 um, y 399 to 1091 um), through 7
buffer levels at global placement and 9 after routing. The register sits at
(248, 963) um, the north edge of its loads. On the worst path the select
and its decode pass 11 buffers (4.4 ns of the 11.8 ns data path) down to
the row tables at (68, 280) um, and the result returns to (424, 479) um
with a ``nand2_1`` driving 67 fF at 0.96 ns. Fix: one copy of ``gr_pipe``
per row table, kept apart in synthesis, or the register placed at the
centre of its loads. Setup repair at placement saw this path met, so a
larger setup margin at placement is needed as well.

Class 5 is the reader's address adder (20 stages of ``nand2`` and ``xor2``)
followed by two junction buffers: ``channel_buf_177`` (``buf_6``) drives 21
loads over 311 fF at 0.96 ns and the next junction takes 1.06 ns. These are
the nets of the record of the port registers and channel nets, which
repairs them with a slew margin at placement.

Class 6 crosses the macro array three times. The reader's loop logic is at
x 500 to 930 um, but 7 gates of its cone (``_43601_`` to ``_43632_``) were
placed east of the array at x 2420 to 2450 um beside the FIFO, whose fill
level it compares. The path passes three pairs of junction buffers
(``channel_buf_62`` to ``channel_buf_67``) and three 1.5 mm wires. These
gates carry no unit name, and ``flow/regions.tcl`` gave them to the east
region by their neighbours' votes. Fix: cells of no unit follow the unit of
the registers that they drive, so that the FIFO's count crosses once.

Class 7 is the writer's merge: bank 3's read data goes from its capture
register in the channel below bank 3 to the north margin and back
(wire buffers at y 1934 um), then through the west column and the column
gap to bank 4. The detour is the routing fault at the macros' top edges found
in the record of the port registers and channel nets.

Class 8 is within 41 ps and needs no change of its own.

Not checked
===========

The fixes of classes 3, 4 and 6 were not tried in this session. Class 2 was
not timed with class 1's RTL change.

.. ===========================================================================
.. schedule_paths.rst
.. Skew group path slack of run 21, with and without offsets
.. ===========================================================================

==================================
Skew group paths of run 21
==================================

The skew schedule sets each group's latency apart from the ordinary sinks by
an offset, its target less the ordinary target. ``scripts/schedule_paths.tcl``
(``make check-schedule``) gives, for each group, the worst setup and hold
slack of the paths that end at its sinks and of those that start at them,
with the built tree and with the group's offset taken out. It was tried on
run 21's final database, ``9_final.odb`` with the hand-off SPEF
``molfetta_tdi_slow.spef``, at two threads (1 min 46 s):

.. code-block:: none

   CHECK_ODB=<copy>/9_final.odb CHECK_SPEF=<copy>/handoff/molfetta_tdi_slow.spef \
   SKEW_SCHEDULE=<copy>/skew_schedule_run21.tcl \
   openroad -no_init -exit -threads 2 scripts/schedule_paths.tcl

Timing is at the slow corner alone, with the functional constraints read as
sign-off reads them (``::test_controls_free`` 0, ``::clock_tree_built`` 1)
and every clock propagated. Run 21's tree was built with the schedule of
commit 4ccc56f, whose targets are used here.

.. table:: Schedule of run 21

   ================== ========= ========
   group              target    offset
   ================== ========= ========
   macro_clock        3.85 ns   +0.25 ns
   read_capture       3.65 ns   +0.05 ns
   loop               3.60 ns   0
   ordinary sinks     3.60 ns   -
   ================== ========= ========

Method
======

Each path end is given a kind: the macros and the port registers of the
macro group, the registers of each other group, the other cell_clk
registers, the fec_clk and pclk registers, and the ports. For every pair of
kinds with one side in a group, each endpoint's worst path is taken, and
the pair gives the path class. Paths that end at ``SCD``, ``SCE`` or
``scan_out`` form the class "scan data", and recovery and removal checks the
class "reset release", since they would otherwise hide the functional paths
of their pair.

The offset is taken out analytically. A capture at the group comes earlier
by the offset (setup loses it, hold gains it), and a launch from the group
comes earlier by it (setup gains it, hold loses it). A path within the group
does not move, and neither do path delays, because every ``set_max_delay``
in the constraints ignores clock latency. ``set_clock_latency`` on the sink
pins cannot do this: on a propagated clock, OpenSTA replaces the tree's
latency at the pin with the given value. With 0.25 ns set on
``u_bank0.u_sram/clk1``, the launch of the half-cycle read path became

.. code-block:: none

   before    3.473    9.549   clock network delay (propagated)
   after     0.250    6.326   clock network delay (ideal)

and its slack moved from 0.354 to 3.537 ns, not by 0.25 ns.

The latency range of each group is measured as the clock-tree check measures
it, the late arrival of the rising cell_clk edge. It matches, to the
picosecond, the clock-tree check of run 21's sign-off:

.. code-block:: none

   FAIL group/macro_clock            432 sinks, 3.652 to 4.390 ns, worst 0.540 ns from 3.85
   PASS group/read_capture           264 sinks, 3.549 to 3.654 ns, worst 0.101 ns from 3.65
   PASS group/loop                   57 sinks, 3.379 to 3.487 ns, worst 0.221 ns from 3.60

Results
=======

Slack is in ns at ss on extracted parasitics. "Without" is the slack with
the group's offset taken out. The worst paths named below the tables are
those of the built tree.

.. table:: macro_clock, target 3.85 ns, offset +0.25 ns, 432 sinks at 3.652 to 4.390 ns

   ============================================ ========= ========= ========= =========
   path class                                   setup     setup     hold      hold
                                                          without             without
   ============================================ ========= ========= ========= =========
   address and write registers into the macro   8.644     8.644     0.473     0.473
   macro to read capture, half cycle            0.354     0.604     6.432     6.182
   reader and writer into the port registers    -1.007    -1.257    0.880     1.130
   loop to read address                         2.415     2.165     4.507     4.757
   read enable to capture enable                8.567     8.817     2.110     1.860
   capture to write data (merge)                -0.662    -0.912    3.437     3.687
   reset release                                4.559     4.309     2.026     2.276
   scan data                                    1.198     1.448     0.359     0.228
   ============================================ ========= ========= ========= =========

.. table:: read_capture, target 3.65 ns, offset +0.05 ns, 264 sinks at 3.549 to 3.654 ns

   ============================================ ========= ========= ========= =========
   path class                                   setup     setup     hold      hold
                                                          without             without
   ============================================ ========= ========= ========= =========
   macro to read capture, half cycle            0.354     0.304     6.432     6.482
   capture to mux                               1.470     1.520     2.879     2.829
   read enable to capture enable                8.567     8.517     2.110     2.160
   capture enable to capture data               8.268     8.268     1.759     1.759
   capture to write data (merge)                -0.662    -0.612    3.437     3.387
   reset release                                5.886     5.836     2.291     2.341
   scan data                                    7.492     7.492     0.359     0.309
   ============================================ ========= ========= ========= =========

.. table:: loop, target 3.60 ns, offset 0, 57 sinks at 3.379 to 3.487 ns

   ============================================ ========= ========= ========= =========
   path class                                   setup     setup     hold      hold
                                                          without             without
   ============================================ ========= ========= ========= =========
   arbitration loop                             -1.077    -1.077    1.083     1.083
   loop to read address                         2.415     2.415     4.507     4.507
   into the loop                                -1.307    -1.307    1.408     1.408
   out of the loop                              0.178     0.178     1.080     1.080
   reset release                                4.699     4.699     2.429     2.429
   scan data                                    8.607     8.607     0.499     0.499
   ============================================ ========= ========= ========= =========

The worst setup paths of the named classes are listed below.

.. table:: Worst setup paths, run 21

   ============================================ ===================================================================
   path class                                   path
   ============================================ ===================================================================
   address and write registers into the macro   ``u_bank7.rd_addr_q[0]`` to ``u_bank7.u_sram/addr1[0]``
   macro to read capture, half cycle            ``u_bank0.u_sram/dout1[25]`` to ``u_bank0.cap_data[25]``
   capture to mux                               ``u_bank6.cap_data[3]`` to ``u_read_mux.mux_code[3]``
   arbitration loop                             ``u_reader.loop_grant_q`` to ``u_reader.loop_room_q``
   reader and writer into the port registers    ``u_reader.addr_ring_base_q[1]`` to ``u_bank0.rd_addr_q[5]``
   capture to write data (merge)                ``u_bank3.cap_data[4]`` to ``u_bank4.wr_data_q[4]``
   into the loop                                ``u_reader.addr_kind_q[1]`` to ``u_reader.loop_room_q``
   ============================================ ===================================================================

The macro group's offset moves 0.25 ns of setup slack from the half-cycle
read path (0.604 to 0.354 ns) to the paths into the port registers: the
reader's read address (-1.257 to -1.007 ns) and the writer's merge from a
capture register (-0.912 to -0.662 ns). The address and write registers
share the macro's taps, so their paths into the macro keep 0.473 ns of hold
either way. At ss the offset takes 0.25 ns of hold from the paths into the
port registers (1.130 to 0.880 ns) and gives it to those out of the group.
The lowest hold that it touches is scan data, 0.359 ns with the offset and
0.228 ns without. The capture group's offset of 0.05 ns changes no class by
more than that. The loop has no offset in this
schedule, and its failing paths, the loop itself (-1.077 ns) and the
reader's address kind into it (-1.307 ns), are not set by the tree.

The offsets taken out are the schedule's, not the measured distances from
the ordinary sinks, and in run 21 the macro group spread over 0.738 ns
(3.652 to 4.390 ns) about its 3.85 ns target. The current schedule (3.65, 3.45, 3.55 and 3.40 ns) keeps the macro
offset at 0.25 ns, sets the capture offset to 0.05 ns and gives the loop
0.15 ns.

Bad inputs
==========

Each run below exited with status 1. The cut SPEF ends after its 4,999th
net at a net boundary, and OpenSTA read it without an error or a warning
(41,919 drivers unannotated against 297 in the full file), so the script
now requires every driver with a load to be annotated. The 297 in run 21's
SPEF are the macros' unused ``dout0`` pins, unused input ports and tie
cells.

.. table:: Schedule path script on bad inputs

   ==== ======================================= ====================================================================
   run  input                                   first failing line
   ==== ======================================= ====================================================================
   a    ``CHECK_ODB`` unset                     ``could not run: CHECK_ODB is not set``
   b    ``CHECK_SPEF`` names a missing file     ``could not run: cannot read <copy>/handoff/no_such.spef``
   c    ``SKEW_SCHEDULE`` names a missing file  ``could not run: cannot read <copy>/no_such_schedule.tcl``
   d    a text file as SPEF                     ``read_spef failed: [ERROR STA-1670] ... line 1, syntax error``
   e    SPEF cut within a line                  ``read_spef failed: [ERROR STA-1670] ... line 1480415, syntax error``
   f    SPEF cut after a net                    ``41587 loaded drivers without parasitics, e.g. cell_clk``
   g    loop group with an empty sink list      ``could not run: group loop has no sinks``
   h    loop pattern ``u_reader.no_such_q*``    ``skew_schedule: loop pattern u_reader.no_such_q* matches no clock pin``
   ==== ======================================= ====================================================================

Not checked
===========

The release run was not timed, and the current schedule was not applied to
any routed tree. Hold is given at ss only, while sign-off holds hold at ff
as well. Taking the offset out leaves the port budgets, which the
constraints take from the mean clock arrival, and the clock reconvergence
credit unchanged. Neither was recomputed.

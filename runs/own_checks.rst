.. ===========================================================================
.. own_checks.rst
.. Project checks run once on a bad input
.. ===========================================================================

==============================
Project checks on bad inputs
==============================

Each check that the project adds to the sign-off was run once on an input
made to break it, so that a pass can be trusted. One section is kept for
each check.

1. Scan shift simulation
========================

``scripts/scan_shift.py`` traces the eight chains of a gate-level netlist
from each ``scan_out`` bit back to its ``scan_in`` bit and shifts a pattern
through all of them in Icarus. The netlist was written from a copy of
``build/molfetta_tdi/4_scan.odb`` with a plain ``write_verilog``. That
netlist itself is refused, because the buffer trees of the scan stage
give each buffer the same name as its output net, which Verilog does not
allow:

.. code-block:: none

   scan_shift: FAIL netlist: 1176 names are both a net and an instance, e.g. _00498__tree0_0

The scan and clock-tree stages now name each buffer's output net with an
``_out`` suffix, so the flow's own netlists pass this step. The bad inputs
were made from a copy of that netlist with ``_cell`` added to
the 1,176 clashing instance names, which passes (56 s):

.. code-block:: none

   python3 scripts/scan_shift.py <copy>/4_scan_renamed.v
   scan_shift: chains 8 flops 8884 mismatches 0

The two bad inputs are given below. The first breaks the wiring of chain 7
and is caught by the trace. The second leaves the wiring intact and is
caught by the simulation.

.. table:: Scan shift on bad netlists

   ==== ========================================================= ==============
   run  change to the renamed netlist                             caught by
   ==== ========================================================= ==============
   a    SCD of ``u_apb.req_write`` moved from the Q of            trace
        ``u_apb.u_irq_sync.stage[1]`` to ``req``
   b    SCE of ``u_apb.u_irq_sync.stage[1]`` tied to ``1'b0``     simulation
   ==== ========================================================= ==============

The failing lines were:

.. code-block:: none

   a  scan_shift: FAIL netlist: 1 scan flops lie on no chain: \u_apb.u_irq_sync.stage[1]$_DFF_PN0_
   b  scan_shift: chain 7 flops 92 shift 92 mismatches 156 first at cycle 92
   b  scan_shift: chains 8 flops 8884 mismatches 156
   b  scan_shift: FAIL 156 scan_out bits differ from the shifted pattern

Both runs exited with status 1. A truncated netlist, a missing file and a
netlist without eight-bit scan ports also failed. The placed netlist
(``5_place.odb``, written without tap, fill and decap cells, 44,076 cells)
with the same renaming passed in 58 s.

2. Reset simulation
===================

``scripts/reset_xprop.py`` elaborates the RTL of design.json with
yosys-slang and simulates it in Icarus, four-state, with the kit's SRAM
model. All three resets are low from time 0 to 80 ns with the clocks
running, and every output is then sampled at the falling edges of its own
clock up to 400 cell_clk cycles after release, with one read of STATUS on
the way.

The RTL as it stands fails. The output register of the FIFO's read side
(``r_data`` in ``tdi_async_fifo.sv``) has no reset, although the
specification, section 4.3, has ``fec_rst_n`` clear it:

.. code-block:: none

   reset_xprop: out_pipe unknown from 31.248 ns, in reset
   reset_xprop: out_block_start unknown from 31.248 ns, in reset
   reset_xprop: out_i unknown from 31.248 ns, in reset
   reset_xprop: out_q unknown from 31.248 ns, in reset
   reset_xprop: outputs 11 samples 4980 unknown 2264 errors 0
   reset_xprop: FAIL 2264 unknown samples and 0 errors

A copy of ``tdi_async_fifo.sv`` in which ``rrst_n`` clears ``r_data`` passes
(``outputs 11 samples 4980 unknown 0 errors 0``, 3 s). The bad input adds a
copy of ``tdi_demapper.sv`` with ``skid_valid <= 1'b0;`` removed from its
reset branch:

.. code-block:: none

   python3 scripts/reset_xprop.py --rtl <copy>/tdi_async_fifo.sv --rtl <copy>/tdi_demapper.sv
   reset_xprop: prdata unknown from 1060.000 ns, after the resets end
   reset_xprop: error at 1071.000 ns: STATUS read gave 0000000X with pslverr 0, expected 0 and 0
   reset_xprop: outputs 11 samples 4980 unknown 244 errors 1
   reset_xprop: FAIL 244 unknown samples and 1 errors

The unknown skid flag reaches the low STATUS bits, so it shows in the
register read. The run exited with status 1.

3. Clock tree check
===================

``scripts/check_clock_tree.tcl`` times cell_clk at the slow corner alone
(``sky130_fd_sc_hd__ss_100C_1v60`` and the SRAM's typical view) on the
database in ``CHECK_ODB`` with the SPEF in ``CHECK_SPEF``. It reads
``constraints/func.sdc`` with ``clock_tree_built`` set and
``test_controls_free`` unset, as sign-off does, and propagates every clock.

A sink is the clock pin of a register or a macro. The registers are those
of ``all_registers``, which leaves clock gates out, and any macro pin that is
a register clock is added. A register clock pin that no clock reaches fails
the check. The latency of a sink is the late arrival of the rising cell_clk
edge, measured from the port, as setup timing sees it. This is the figure
(``arrival_max_rise``) that the clock-tree stage pads its taps to. The limits
below are held in the script, and the schedule's own windows must not be
wider.

.. table:: Clock tree limits at the slow corner

   ===================================== ==============================
   figure                                limit
   ===================================== ==============================
   each sink of a skew group             within 0.25 ns of its target
   insertion delay, every cell_clk sink  4.00 ns at most
   skew of the sinks outside the groups  0.80 ns at most
   ===================================== ==============================

Any warning from ``read_spef`` stops the check, because the reader drops a
node that it cannot place and times the net without it.

3.1 Figures on the clock-tree database
--------------------------------------

``6_cts.odb`` has no routed wires, and ``extract_parasitics`` found nothing
to extract in it (``Nothing is extracted out of 46376 nets!``). The check
was run with ``CHECK_SPEF=estimate``, which takes parasitics from the
placement and serves development only. It never prints a sign-off pass. The
run took 46 s and gave the figures in the table below, which agree with the
latest tap latencies in the clock-tree stage's log.

.. table:: cell_clk on 6_cts.odb, placement parasitics

   ================ ======= ================= ============ ========
   figure           sinks   latency ns        target ns    result
   ================ ======= ================= ============ ========
   macro_clock      432     5.110 to 6.178    3.80         FAIL
   read_capture     264     4.311 to 4.843    3.80         FAIL
   loop             57      4.506 to 4.810    3.80         FAIL
   insertion delay  8,740   6.178             4.00 limit   FAIL
   other sinks      7,987   4.168 to 5.754    0.80 skew    FAIL
   ================ ======= ================= ============ ========

A SPEF written by ``estimate_parasitics -spef_file`` from the same database
is refused with 1,001 warnings. In 1,190 nets the net and its driver share
a name (``clk_trunk_*``, ``clk_tap_*`` and the scan stage's ``*_tree*``), so
that a node such as ``_00498__tree0_0:0`` reads as a pin of the instance.
The trunk nets then lose their parasitics, and the latest sink reads
4.787 ns instead of 6.178 ns. On a copy with those nets renamed, the SPEF
was read cleanly and gave the figures above to the picosecond. The SPEF of
the final database should be read once by hand to confirm that it has no
such warning.

3.2 Bad inputs
--------------

Each run in the table below exited with status 1. Runs f and g used a copy
of the scripts and schedule. In run g the limits were widened to 2.50, 2.00
and 7.00 ns and every target set to 5.00 ns, which passes (56 s), and then
only the loop target was moved.

.. table:: Clock tree check on bad inputs

   ==== ============================================= ========================================================
   run  input                                         first failing line
   ==== ============================================= ========================================================
   a    ``CHECK_SPEF`` unset                          ``could not run: CHECK_SPEF is not set``
   b    ``CHECK_SPEF`` names a missing file           ``could not run: cannot read <copy>/6_cts_missing.spef``
   c    SPEF of ``5_1_global_place.odb``              ``could not run: read_spef gave 2009 warnings``
   d    SPEF without the ten ``clk_trunk_*`` nets     ``sinks/parasitics 10 tree nets without SPEF``
   e    CLK of ``u_fifo.storage[0][0]`` disconnected  ``sinks/arrival 1 register clock pins without a clock``
   f    loop pattern ``u_reader.no_such_q*`` added    ``group/loop ... matches no clock pin``
   g    loop target 7.10 ns in the widened copy       ``group/loop 57 sinks, worst 2.594 ns from 7.10``
   ==== ============================================= ========================================================

4. Hold buffer area check
=========================

``scripts/check_hold_area.tcl`` reads ``CHECK_ODB`` and divides the area of
the hold buffers by the standard-cell area. It fails at 8% or more.

A hold buffer is an instance named ``hold<n>``. ``repair_timing -hold``
names every cell it inserts so, and on a three-flop test it inserted five
``sky130_fd_sc_hd__dlygate4sd3_1`` named ``hold1`` to ``hold5``. The clock
tree's delay cells (``clk_pad_*`` and ``delaybuf_*``) set latency and are
not counted. Standard-cell area is that of every non-macro instance with a
signal pin, less antenna diodes. Taps, fill and decap have supply pins
only, so the figure does not change when fill is added.

The check takes about 1.5 s. Its figures on the flow's databases are given
in the table below.

.. table:: Hold buffer area

   ============== ======= ============ ================= ========= ========
   database       hold    area um2     std area um2      share     result
   ============== ======= ============ ================= ========= ========
   5_place.odb    0       0.0          524,859.6         0.00%     PASS
   6_cts.odb      72      720.7        569,382.3         0.13%     PASS
   ============== ======= ============ ================= ========= ========

The bad input is a copy of ``5_1_global_place.odb`` with 4,000 unplaced
``sky130_fd_sc_hd__dlygate4sd3_1`` named ``hold1`` to ``hold4000``. It
failed with status 1:

.. code-block:: none

   note 4000 hold buffers: 4000 sky130_fd_sc_hd__dlygate4sd3_1
   hold buffer area 40038.4 um2 of 479897.8 um2 standard-cell area
   FAIL hold_area 8.34%, limit 8.0%

With 3,600 such cells the share was 7.57% and the check passed. An unset
``CHECK_ODB`` and a missing file also failed.

5. Floorplan and scan check
===========================

``scripts/check_floorplan.tcl`` holds the placed database and the flow's
settings to the floorplan and scan targets (``make check``, in CI). Its new
item ``outline/frozen`` compares the die and core with the outline fixed at
RTL freeze. Run first with the core width typed as 2,938.0 um against the
database's 2,938.02 um, it failed, and it passed once the value was
corrected:

.. code-block:: none

   FAIL outline/frozen               die 2960.10 x 1980.16 um, core 2938.02 x 1958.40 um
   22 passed, 1 failed

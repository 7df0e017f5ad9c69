.. ===========================================================================
.. place_repair.rst
.. Placement with timing repair on the ROWS = 123 netlist
.. ===========================================================================

==========================================
Placement with repair at both corners
==========================================

Run 6 of the run table, commit 57068f7, ``make place`` from a clean build.

Cause
=====

Global placement of the netlist reads -37.15 ns on cell_clk at the slow
corner. The worst path there is electrical, not logical: one ``o21ai_0``
drives 0.88 pF of wire into a bank's write data register, with a 46 ns
transition. The earlier place stage ran ``buffer_ports`` and a margined
``repair_design``, then a second, timing-driven global placement, and had
stalled for over 40 minutes in repair.

Fix
===

The place stage now runs tie-cell fanout repair, port buffering and a plain
``repair_design``, legalizes, then repairs setup with both corners loaded.
Hold waits for the clock tree, since clocks are ideal here. The database
after electrical repair is kept as ``5_2_repaired.odb``.

.. code-block:: none

   [INFO RSZ-0034] Found 6412 slew violations.
   [INFO RSZ-0036] Found 354 capacitance violations.
   [INFO RSZ-0038] Inserted 5685 buffers in 6451 nets.
   repaired: cell_clk slow setup slack -1.953
   [INFO RSZ-0094] Found 915 endpoints with setup violations.
   [INFO RSZ-0051] Resized 90 instances: 90 up, 0 up match, 0 down, 0 VT
   place: cell_clk slow setup slack 0.056
   place: fec_clk slow setup slack 1.327
   place: pclk slow setup slack 7.999
   Design area 2861032 um^2 50% utilization.

The stage takes about 7 minutes on 8 threads.

Paths read
==========

The worst cell_clk path after repair is the APB write decode into the
schedule's shadow table (``u_regs.cap_addr`` to ``u_schedule.shadow``), 27
stages with 9 wire buffers across the west region. The paths that the plan
named were read by their start or end points, at the slow corner with ideal
clocks and the 5% derates.

.. table:: Worst slack of the named paths, 5_place.odb

   ============================ ========= ==============================================================
   path                         slack ns  worst path
   ============================ ========= ==============================================================
   arbitration loop (from)      +0.565    ``u_reader.loop_branch_q`` to the input queue
   read macro to capture        +2.330    ``u_bank0.u_sram/dout1`` to ``u_bank0.cap_data``, half cycle
   capture onward               +4.712    ``u_bank1.cap_data`` to a merge write register
   compressor                   +1.714    ``u_compressor.cw_valid`` onward
   row tables (from)            +4.396    a row-table entry onward
   write registers to macro     +9.403    ``u_bank4.rd_addr_q`` to ``addr1``
   ============================ ========= ==============================================================

No path gains from a skew offset at this point, so the schedule starts with
every group at one latency.

.. table:: Before and after

   ============================= ============ ==========
   figure                        global place place
   ============================= ============ ==========
   cell_clk setup, ss (ns)       -37.15       +0.056
   fec_clk setup, ss (ns)        -2.47        +1.327
   pclk setup, ss (ns)           -0.006       +7.999
   cell_clk hold, ff (ns)        +0.072       +0.123
   utilization with macros       46%          50%
   ============================= ============ ==========

Not checked here: the clock tree (ideal clocks), hold with real clocks,
routing.

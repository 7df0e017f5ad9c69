.. ===========================================================================
.. route_fourth.rst
.. Run 21: trials on run 20's databases, and make -k signoff from a clean
.. checkout with antenna repair, shift-mode hold repair and the ECO stage
.. ===========================================================================

=========================================
Antennas, shift hold and the ECO, run 21
=========================================

Run 21 of the run table is ``make -k signoff`` from a clean checkout in a
build folder that began empty. Before it, and beside it, the stages that
changed were tried on run 20's databases (work tree); those trials are
recorded first, since they decided the stages that run 21 used.

Trials on run 20's databases
============================

Extraction rules
----------------

Run 20's routed database, timed in OpenROAD with the functional SDC:

.. code-block:: none

   parasitics                                   cell_clk setup at slow
   platform rcx_patterns.rules (one model)      -0.779 ns
   sign-off's own SPEF of run 20 (ss)           -1.324 ns
   kit rules, max at slow, min at fast,         -1.324 ns
   cut resistances of the kit's Magic file

The flow's ECO stage had read the platform's one nominal model and so
aimed 0.55 ns short of what sign-off measures. The stage, and the hand-off
views, now extract each corner in a session of its own with the kit's
OpenRCX rules for that corner (maximum at slow, nominal at typical, minimum
at fast) and the cut resistances of the extract section of the kit's Magic
technology file (flow/extraction.tcl). On the same database they give
sign-off's figure to the picosecond, and fec_clk's 0.069 ns as well.

Shift-mode hold
---------------

Sign-off's 54 shift-mode hold misses (-1.554 ns at ss) run from the APB
request registers (pclk) into the register file's capture registers
(cell_clk). In shift mode the three scan clocks are timed together at one
period, so these crossings hold against the difference of the two trees'
insertion delays; the functional SDC gives them no hold relation, and
every flow stage read that SDC only. A stage of its own after the clock
trees (flow/shift_hold.tcl) reads the shift SDC and repairs hold on the
placement estimate:

.. code-block:: none

   before: shift hold slack at slow -1.556
   before: shift hold slack at fast -0.806
   [INFO RSZ-0032] Inserted 138 hold buffers.
   after: shift hold slack at slow 0.296
   after: shift hold slack at fast 0.055

Its -1.556 ns at slow is sign-off's -1.554 at ss. Run 21 repeated these
lines exactly.

Antenna repair at global routing
--------------------------------

From run 20's clock-tree database, with ``repair_antennas -iterations 5
-ratio_margin 30`` after the global-routing stage's reroute (overflow 91):

.. code-block:: none

   [INFO ANT-0002] Found 1186 net violations.
   [INFO GRT-0012] Found 2084 antenna violations.
   [INFO GRT-0302] Inserted 1106 jumpers for 981 nets.
   [INFO GRT-0012] Found 1228 antenna violations.
   [INFO GRT-0015] Inserted 4086 diodes.
   [INFO GRT-0009] rerouting 2586 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage's own ``-allow_congestion`` on ``global_route`` does not reach
the reroute inside repair, nor did ``grt::set_allow_congestion 1`` (run
21's first pass, below); ``repair_antennas`` takes an ``-allow_congestion``
of its own, which the stage now gives. The stage saves its database before
repair and keeps it if repair stops all the same.

ECO stage
---------

A first trial (platform extraction, scan_en and test_mode left free as in
the other stages) spent its setup repair on flow-only paths: its worst
endpoint, -1.93 ns, was the scan_en budget to u_fifo.r_data's scan-enable
pins (-2.09 ns with the kit's rules), which sign-off holds at 0 by case
analysis. It resized 218 cells, left 137 endpoints, and its reroute of
1,041 nets fell from 19,209 markers to 730 over eleven passes (stopped).
The stage now reads the functional SDC as sign-off does.

The second trial, with the committed stage (kit extraction, functional
constraints as in sign-off):

.. code-block:: none

   extracted: cell_clk slow setup slack -1.324
   [INFO RSZ-0034] Found 343 slew violations.
   [INFO RSZ-0036] Found 39 capacitance violations.
   [INFO RSZ-0038] Inserted 56 buffers in 373 nets.
   [INFO RSZ-0094] Found 1126 endpoints with setup violations.
       final |  0 | 673 | 0 | 2 | 90 | +0.1% | -0.218 | -71.3 | -0.7 | 9 | u_reader.addr_entry_q[9]
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO ANT-0002] Found 986 net violations.
   eco: 3992 nets to route again, 4409 cells added

Setup repair took cell_clk from -1.324 to -0.218 ns on the extracted
parasitics, with 673 cells upsized and 9 endpoints left. The diodes for
run 20's 986 antenna nets went into the same reroute; the router's first
pass then found 64,081 markers, as many as a reroute of the whole block.

Clock gates (clock-tree stage only)
-----------------------------------

Run 20's latest cell_clk sink, read again with the kit's maximum rules, is
at 4.682 ns, u_row_table1.g_entry[88].g_used.entry_q[2]: it sits behind a
clock gate (sdlclkp_1) that hangs from a leaf of the west_1 tap at 3.525
ns, and the tree builder put two clkbuf_16 levels below the gate for its
11 registers, 0.80 ns after the leaf. All 244 gates drive 11 registers.
A clock-tree trial that left the gated nets out of the tree builder's list
and drove the registers from sdlclkp_4 moved west_1's mean from 3.617 to
3.490 ns and its latest from 3.803 to 3.789 on the placement estimate;
routed figures for it were not made. The gap between the estimate
(3.80 ns) and the extracted latency (4.68 ns) of that sink is the larger
part of the insertion-delay miss.

Run 21
======

Run 21 began as a clean clone of commit 35e51ea in an empty build folder.
Its checkout was moved forward four times with ``git pull`` between
stages, each time as soon as a stage showed a fault that the next commit
mended; the stages whose inputs kept their content were reused, since the
stamps follow content. Synthesis to the clock tree ran from 35e51ea (the
same scripts as run 20: the tree's figures repeat run 20's line for line),
shift-mode hold from 5e71298, global and detailed routing from b7e9eec, the
ECO stage and all after it from f45cc8c. The faults, in order:

* 35e51ea: global routing would have read the clock-tree database; the
  shift-hold stage came in before it (5e71298), and the run was stopped as
  global routing began.
* 4ee29c2: antenna repair at global routing stopped on GRT-0232 (1,159
  nets, 4,018 diodes, overflow 82 before it); the stage kept its database
  from before repair as written. b7e9eec gave repair its own
  ``-allow_congestion`` and the stage ran again.
* b7e9eec: the ECO target's extraction lines failed in make (error 127,
  the stage macro's first line took the corner's variable); a0e4075.
* a0e4075: the ECO's detailed route stopped 4 minutes into its first pass
  on DRT-1231, two RESET_B pins of unchanged registers without an access
  point; f45cc8c takes up the wires around such pins and routes again.
* f45cc8c: the retry went on, but its reroute did not converge (below);
  675a312 takes the ECO stage out of the chain, and final, GDS, sign-off,
  views and the own scripts ran from it on the detailed-routing database.

Global routing
--------------

.. code-block:: none

   Total          2587628        796946           30.80%             1 /  3 / 161
   routed:   cell_clk slow setup slack -1.028, fast hold slack -0.248
   Total          2587461        799120           30.88%             1 /  4 / 82
   rerouted: cell_clk slow setup slack -0.773, fast hold slack 0.006
   [INFO ANT-0002] Found 1159 net violations.
   [INFO GRT-0015] Inserted 4018 diodes.   (then 1712, 932, 481 and 252)
   [INFO ANT-0002] Found 10 net violations.
   global_route: cell_clk slow setup slack -0.562, fast hold slack 0.002
   Design area 2931642 um^2 51% utilization.

Repair on the routed estimate inserted 430 buffers for slew and
capacitance, 69 for setup and 28 for hold, and resized 953 cells. Antenna
repair's five iterations inserted 7,395 diodes and 1,262 jumpers, and left
10 nets over the ratio on the global routes.

Detailed routing
----------------

.. code-block:: none

   55175 32034 29564 5407 1386 815 295 246 234 165
   20 3 3 1 1 1 1 1 1 1 1 0

Clean after its 22nd pass, 40 minutes in (run 19: 20 passes, 50 minutes,
without the diodes). Against the routed wires, 133 nets (147 pins) broke
the antenna ratio.

ECO
---

.. code-block:: none

   extracted: cell_clk slow setup slack -1.742, fast hold slack 0.007
   extracted: fec_clk slow setup slack 0.115
   [INFO RSZ-0034] Found 403 slew violations.
   [INFO RSZ-0036] Found 28 capacitance violations.
   [INFO RSZ-0038] Inserted 107 buffers in 425 nets.
   [INFO RSZ-0094] Found 1159 endpoints with setup violations.
       final |  0 | 708 | 0 | 6 | 89 | +0.1% | -0.080 | -71.3 | -0.1 | 4 | u_reader.addr_entry_q[3]
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO ANT-0002] Found 174 net violations.
   eco: 2985 nets to route again, 899 cells added

On the kit's extraction the routed block read -1.742 ns (the global-routing
estimate had read -0.562). Setup repair, by upsizing 708 cells, took it to
-0.080 ns with 4 endpoints left.

The first attempt stopped on DRT-1231:

.. code-block:: none

   [ERROR DRT-1231] Pin u_schedule.shadow\[868\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_reader.ring_base_q\[71\]$_DFFE_PN0P_/RESET_B does not have access point
   eco: 2 pins without access, 60 nets around them to route again (attempt 2)

The second attempt's markers after each pass, 20 minutes in:

.. code-block:: none

   68181 38981 83034 53722 51556

It was stopped there: at that pace the reroute would not have ended within
the session, nor was it falling. A trial in a fresh session from the
database that the stage saves before routing (the same 60 nets taken up)
went 45,497 and 16,297 and then stopped on DRT-1231 at a third register's
RESET_B pin (u_schedule.shadow[648]). The new cells of the ECO (899, most
of them diodes) stand beside these flops' RESET_B pins; the next step is
to keep new cells off the pins' access (padding, or taking up the nets of
all neighbours of new cells before routing), not to retry.

Sign-off
--------

Final, GDS and sign-off ran on the detailed-routing database:

.. code-block:: none

   OPEN  antenna      0 of 1 items passed, 240 s
   OPEN  electrical   7 of 19 items passed, 353 s
   OPEN  slack        47 of 48 items passed, 354 s
   OPEN  clocks       19 of 22 items passed, 520 s
   PASS  lvs          10 of 10 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1596 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN molfetta_tdi (not signed off): 24 passed; open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

   setup/func/ss_100C_1v60   -1.7416 ns, u_regs.sched_strb[0] to u_schedule.shadow[941]; 1162 of 20734 endpoints miss, by 1081 ns in all
   hold/func/ff_n40C_1v95    0.006645 ns, u_bank7.cap_en_q to u_bank7.wr_addr_q[6]/SCD (shift mode the same)
   antenna nets              133 nets, e.g. _07201_ on met3 at _33316_/A (ratio 597.82, at most 400)
   port_skew func ss         0.61404 ns (at most 0.5), u_row_table1.g_entry[81] entry at 4.327, mean 3.713
   clock slew tt             758.1 ps (at most 150), u_fec_reset_sync.stage[1]; 2165 of 8884 pins over
   slew func ss              2364 pins over; worst channel_buf_234/A 2.244 ns (at most 0.75)
   capacitance func ss       28 pins over; worst u_bank2.u_sram/dout1[23] 270.5 fF (at most 27.56)

Every hold check passes in both modes at every corner: the shift-mode
stage removed run 20's 54 misses. Setup is 0.42 ns worse than run 20's,
and slew misses rose from 872 to 2,364 pins; the diodes (7,395) and the
shift-mode hold buffers changed the placement around the channels, and
neither run had a repair after extraction.

``signoff run --record`` of the same checkout, a second full sign-off,
gave the same figures and wrote runs/signoff.csv, which that command
generates (16 figures, among them setup -1.74163 ns and hold 0.006645 ns).
It read FAIL only on the record row of signoff/pending ("nothing fails
under the pending row molfetta_tdi:record:run: remove the row"), which was
then removed.

Own scripts
-----------

.. code-block:: none

   scan_shift: chains 8 flops 8884 mismatches 0
   reset_xprop: outputs 11 samples 4980 unknown 0 errors 0
   FAIL group/macro_clock            432 sinks, 3.652 to 4.390 ns, worst 0.540 ns from 3.85
   PASS group/read_capture           264 sinks, 3.549 to 3.654 ns, worst 0.101 ns from 3.65
   PASS group/loop                   57 sinks, 3.379 to 3.487 ns, worst 0.221 ns from 3.60
   FAIL tree/insertion               4.678 ns at u_row_table1.g_entry[88].g_used.entry_q[4]$_DFF_PN0_/CLK, shortest 3.054 ns
   FAIL tree/skew_others             1.624 ns over 7987 sinks, 3.054 to 4.678 ns
   PASS hold_area 0.33%, limit 8.0%

The clock check now reads the hand-off SPEF extracted with the kit's
maximum rules (run 20's used the platform's nominal model), which is why
the capture and loop groups moved into their windows while insertion rose
from 4.531 to 4.678 ns.

Clock-gate trial, routed
------------------------

The clock-gate trial above was taken on from run 20's placement through
shift-mode hold, global routing (1,099 antenna nets to 21) and detailed
routing (0 markers after 20 passes), and its routed database was checked
with the kit's maximum rules, beside run 20's routed database read the same
way:

.. code-block:: none

                          run 20 routed         gate trial routed
   macro clock            3.580 to 4.366 ns     3.627 to 4.366 ns
   read capture           3.570 to 4.102 ns     3.577 to 3.836 ns
   loop                   3.374 to 3.482 ns     3.389 to 3.503 ns
   insertion              4.682 ns              4.493 ns
   skew outside groups    1.647 ns              1.466 ns

It helps, but leaves both limits missed, and the latest sink is still a
gated row-table register (u_row_table1.g_entry[89], 4.493 ns): the gate's
own delay and the wire to its 11 registers, spread over the region, stay.

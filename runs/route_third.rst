.. ===========================================================================
.. route_third.rst
.. Run 19: make -k signoff from a clean checkout, array 200 um east
.. ===========================================================================

=========================================
Routing and sign-off, run 19
=========================================

Run 19 of the run table is ``make -k signoff`` from a clean checkout of
commit 45153a2, in a build folder that began empty. Synthesis, floorplan,
power grid, scan, placement and the clock tree were built there from the
scripts of commit 9eca0b1, which differ from 45153a2 only in the global-
routing stage; the later stages were built from 45153a2. Synthesis, the
placement and the clock tree came out the same as in run 18, which had
reused run 17's synthesis in another build folder (same netlist, same stage
figures), so the flow repeats at eight threads.

Global routing
==============

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            835820        300321           35.93%             0 /  0 /  0
   met2            727064        303814           41.79%             0 /  1 / 38
   met3            628381        108400           17.25%             1 /  0 / 18
   met4            396212         86767           21.90%             0 /  2 / 35

   routed:   cell_clk slow setup slack -1.139, fast hold slack -0.249
   rerouted: cell_clk slow setup slack -0.225, fast hold slack -0.01

Before repair the routing left 133 overflow, after repair and the full
reroute 91, against 298 in run 17. Repair on the routed estimate inserted
478 buffers for slew and capacitance, 83 for setup and 47 for hold, and
resized 372 cells. The worst flow path, -2.01 ns, is the flow-only scan_en
budget to the scan-enable pins, which sign-off holds by case analysis.

Detailed routing
================

The router's markers after each pass (the stage bounds it at 30):

.. code-block:: none

   51605 27969 25760 4473 1332 582 483 388 266 242
   120 68 37 13 13 13 1 1 1 0

It ended clean after its twentieth pass, 50 minutes in, against 2,153
markers after run 17's twelfth pass; its report after the tenth pass held
120 markers, met1 spacing in the west region. Passes took about 5.5
minutes at first and 1 to 5 minutes later, against 9 to 28 in run 17.

Antennas
========

The routed database then broke the antenna rule on 969 nets (1,095 pins).
The stage's first repair round (``repair_antennas -iterations 5
-ratio_margin 30``) inserted 5,077 diodes and 258 jumpers over its five
iterations, and OpenROAD warned that it should take one iteration when the
routes come from the detailed router (GRT-0121). The router then routed the
whole design again from its guides, from 78,116 markers:

.. code-block:: none

   78116 22992 19252 8125 5367 4122 3352 2863

At that rate the two repair rounds and the ECO stage's reroute would not
have ended within the session, so run 19 was stopped after the eighth pass
of the first round's reroute (2,863 markers). Antenna repair after
detailed routing costs a full detailed route a round on this block; with
global-routing overflow now at 91, repair belongs at global routing again,
where run 16 had stopped on congestion.

Run 20: sign-off of the routed block
====================================

Run 20 is ``make -k signoff`` from commit 45153a2 in a work tree with two
changes: the detailed-routing stage runs no antenna-repair round, and the
final stage reads the detailed-routing database, without the ECO stage. Its
build folder took run 19's stages up to global routing (same stamps). Its
detailed routing repeated run 19's marker for marker and ended clean after
20 passes; it then found the same 969 antenna nets. Sign-off (both modes,
every corner, extracted parasitics):

.. code-block:: none

   SIGNOFF FAIL molfetta_tdi (not signed off): 21 passed; failed: routing, drc, lvs;
     open: antenna, slack, clocks, electrical, record
   FAIL  routing  fail pending/*: nothing fails under the pending row molfetta_tdi:routing:*: remove the row
   FAIL  drc      fail pending/*: nothing fails under the pending row molfetta_tdi:drc:*: remove the row
   FAIL  lvs      fail pending/*: nothing fails under the pending row molfetta_tdi:lvs:*: remove the row
   OPEN  antenna  969 nets break an antenna rule
   OPEN  slack    setup/func/ss_100C_1v60: -1.3244 ns, 1130 of 20714 endpoints miss, by 767.5 ns in all
                  hold/shift/ss_100C_1v60: -1.5537 ns, u_apb.req_addr[5] to u_regs.cap_addr[5], 54 endpoints
                  hold/shift/ff_n40C_1v95: -0.73188 ns
   OPEN  electrical  slew/func/ss_100C_1v60: 872 pins over; worst u_bank3.u_sram/din0[13] 2.3 ns
                  capacitance/func/ss_100C_1v60: 41 pins over; worst u_bank2.u_sram/dout1[24] 269 fF
   OPEN  clocks   port_skew/func/ss_100C_1v60/cell_clk: 0.58856 ns (at most 0.5)
                  slew/func/tt_025C_1v80: 557.4 ps (at most 150), 2192 of 8884 pins over
   PASS  ir       0.037722 % (at most 3), 0.679 mV

Routing, DRC and LVS are clean: they failed only on the pending rows that
still stood for them, which are removed. The own scripts:

.. code-block:: none

   check        23 passed, 0 failed (utilization 45.95%, core 2938.02 x 1958.40 um)
   scan_shift   chains 8 flops 8884 mismatches 0
   reset_xprop  outputs 11 samples 4980 unknown 0 errors 0
   check_clock  FAIL group/macro_clock   432 sinks, 3.529 to 4.275 ns, worst 0.425 ns from 3.85
                FAIL group/read_capture  264 sinks, 3.529 to 4.020 ns, worst 0.370 ns from 3.65
                FAIL group/loop          57 sinks, 3.255 to 3.356 ns, worst 0.345 ns from 3.60
                FAIL tree/insertion      4.531 ns, shortest 2.935 ns
                FAIL tree/skew_others    1.597 ns over 7987 sinks
   check_hold   PASS hold_area 0.12%, limit 8.0% (72 dlygate4sd3_1, 720.7 um2)

The hand-off views (GDS, LEF, Liberty of each corner in its own session,
netlists, SPEF, SDC of both modes) were written. What is left: antenna
repair at global routing, the ECO stage run to its end on this database,
and the clock tree's insertion and skew.

.. ===========================================================================
.. rc_calibration.rst
.. Wire RC of the estimates fitted to the kit's extraction
.. ===========================================================================

=================================================
Wire RC calibration against extraction, run 21
=================================================

Every stage before extraction times the wires with OpenROAD's estimate
(``set_parasitics_model`` in flow/setup.tcl). Until now it read the
platform's one nominal model (setRC.tcl of the sky130hd platform), while
sign-off extracts ss with the kit's OpenRCX maximum rules and ff with its
minimum rules (flow/extraction.tcl). On run 21 the global-routing estimate
read cell_clk setup at -0.562 ns where the extraction read -1.742 ns, so
placement, the clock tree and global routing repaired against the wrong
wires. The figures below were measured in this work tree on run 21's own
databases (6_shift_hold, 7_global_route and 8_detail_route) and on its two
SPEF files, which the kit's rules extracted from 8_detail_route.

1. Cause
========

The estimate and the extraction were compared net by net over all 46,621
nets of the routed database. At ss the platform model read the resistance
from driver to load 40 % low and the net capacitance 11 % low. At ff its
resistance was 9 % low and its capacitance 9 % high.

.. code-block:: none

   slow, all nets: wire share li1 0.0 %, met1 43.8 %, met2 34.5 %, met3 12.1 %, met4 9.6 %, met5 0.0 %
     C, platform                sum ratio  0.888  correlation  0.990  median error  16.2 %  (46621 nets)
     R driver-load, platform    sum ratio  0.598  correlation  0.990  median error  35.1 %  (127289 paths)

2. Fit
======

flow/rc_fit.tcl runs the estimate with a unit resistance and capacitance on
one layer or one via at a time (all others set to 1e-9) and writes each
estimate as SPEF, so that every net's length on each layer, and the length
and via count of each driver-to-load path, can be read back. flow/rc_fit.py
fits these against the extracted SPEF of the corner by least squares, with
no negative value: the net's total capacitance for C per um, and the
resistance of each driver-to-load path for R per um and per via. The
global-routing probes were taken on 7_global_route.odb, and the placement
probes (horizontal and vertical Steiner wire) on 6_shift_hold.odb, where
44,337 nets have the same pins as in the routed database.

.. code-block:: none

   RC_FIT_STAGE=global_route RC_FIT_DIR=<probes> openroad -exit flow/rc_fit.tcl
   python3 flow/rc_fit.py --stage global_route --probes <probes> \
       --slow 8_detail_route_slow.spef --fast 8_detail_route_fast.spef

   slow, all nets
     C, fitted                  sum ratio  1.013  correlation  0.992  median error  12.2 %  (46621 nets)
     R driver-load, fitted      sum ratio  1.000  correlation  0.991  median error   8.8 %  (127289 paths)

The fit over all nets left the estimated clock tree 0.18 ns late on
average and 0.3 ns late at the loop group. Because ``set_layer_rc`` cannot
tell clock nets from signal nets, met3 and met4, which carry the tree's long
nets, take the values of a fit over the 1,505 clock nets alone. That moved
the latencies 0.05 to 0.17 ns closer and left setup slack as it was (-1.404
to -1.400 ns). The per-net fit of the clock's Steiner wire at placement (R
correlation 0.665) made the tree 0.2 to 0.35 ns late as well, so the
placement estimate of the clock takes the met3 (horizontal) and met4
(vertical) values. li1, met5 and via4 carry no wire in run 21 and keep the
platform's values. The values in flow/setup.tcl are listed in the
following table (R in ohm per um or per cut, C in fF per um).

.. table:: Fitted wire RC

   ============== ======== ======== ======== ======== ==================
   layer          R ss     C ss     R ff     C ff     platform R, C
   ============== ======== ======== ======== ======== ==================
   met1           1.713    0.1913   0.987    0.1605   0.893, 0.1724
   met2           1.705    0.1591   0.971    0.1231   0.893, 0.1362
   met3           0.240    0.2039   0.137    0.1740   0.157, 0.2150
   met4           0.227    0.2127   0.132    0.1763   0.157, 0.1481
   mcon           8.81     -        9.96     -        9.25
   via            3.86     -        4.40     -        4.50
   via2           3.34     -        2.36     -        3.37
   via3           0.96     -        1.62     -        0.38
   signal, h      1.752    0.2204   1.096    0.1842   met1
   signal, v      1.625    0.1935   1.039    0.1537   met1
   clock, h / v   met3 / met4 above                   met3
   ============== ======== ======== ======== ======== ==================

3. Correlation
==============

flow/rc_check.tcl reads a database with either an extracted SPEF or an
estimate at ss, reads the functional SDC as sign-off does
(``test_controls_free`` 0, ``clock_tree_built`` 1) with propagated clocks
and the skew schedule, and reports setup slack, the latency of every
cell_clk sink by schedule group, and the slew at the 20 worst pins of the
extraction. The extraction run writes its worst endpoints and pins to a
reference folder, which the estimate runs read. Global-routing estimates
were read on 7_global_route.odb, placement estimates on 6_shift_hold.odb,
and the extraction on 8_detail_route.odb with 8_detail_route_slow.spef.
The results are summarized in the following table (ns, ss).

.. table:: Estimates against extraction, run 21

   ======================== ========= ========== ========== ========== ==========
   figure                   extracted GRT before GRT after  place      place
                                                            before     after
   ======================== ========= ========== ========== ========== ==========
   setup cell_clk           -1.742    -0.562     -1.400     -0.079     -1.305
   setup fec_clk            +0.065    +0.142     -0.213     +0.246     -0.320
   macro_clock mean / max   4.021     4.012      4.178      3.913      3.880
                            4.390     4.197      4.502      4.184      4.145
   read_capture mean / max  3.592     3.492      3.662      3.613      3.580
                            3.654     3.539      3.717      3.655      3.632
   loop mean / max          3.448     3.434      3.677      3.601      3.580
                            3.487     3.464      3.711      3.633      3.620
   all sinks mean           3.899     3.765      4.001      3.908      3.888
   latest sink              4.678     4.479      4.775      4.660      4.660
   slew error, mean         -         -0.204     -0.003     -          -
   slew error, mean of abs  -         0.220      0.149      -          -
   ======================== ========= ========== ========== ========== ==========

The latest sink is u_row_table1.g_entry[88].g_used.entry_q[4] (the gated
row table) in every case. The slew rows are the estimate's slew less the
extracted slew at the 20 pins. At placement the same pins read about
1.1 ns below the extraction with either model. The cause was not examined,
so those rows are left empty.

The aim of 0.15 ns on setup slack at global routing is not met. The
fitted estimate reads -1.400 ns against -1.742, and the extraction's ten
worst endpoints (u_schedule.shadow[*], -1.557 to -1.742 ns) read -0.92 to
-1.12 ns, about 0.6 ns early. On the worst of them the gap sits on net
_15288_, which an a21oi_4 (_39420_) drives through 0.15 pF extracted and
0.125 pF estimated. Its slew reads 1.36 ns against 1.63, and its delay
1.20 ns against 1.41. The detailed route of this net is longer than its
global route, and a wire model that is the same for every net cannot
follow such a detour. The slowest nets run about 5 % longer in the
extraction than the estimate gives, and the shortest (below 5 fF) about
45 % shorter, because the estimate reaches every pin from the middle of a
routing cell.

The aim of 0.1 ns on clock latency is met for the mean over all sinks
(+0.10 ns) and the latest sink (+0.10 ns) at global routing, but not for
the macro_clock group (+0.16 ns mean) or the loop group (+0.23 ns mean).
Those groups hang from single large nets (clkbuf_0_clk_tap_loop_out reads
0.40 pF estimated and 0.35 extracted), which the global route lays longer
than the detailed router does.

At placement, setup slack reads -1.305 ns (from -0.079), still 0.44 ns
early, and every latency figure is within 0.14 ns of the extraction
(macro_clock mean -0.14 ns, loop mean +0.13 ns, all sinks -0.01 ns).

4. Unchecked
============

- No flow stage was run with the fitted model, so its effect on repair,
  on the clock tree and on sign-off is not yet known. The figures above
  are estimates of run 21's existing databases.
- The fast corner values were fitted but not read against extraction for
  hold.
- The fit uses one design and one run, and the met3 and met4 values come
  from 1,505 clock nets.
- check_clock_tree.tcl defines only the slow corner, so
  ``set_parasitics_model`` skips corners that a session has not defined.

.. ===========================================================================
.. antennas_second.rst
.. Antenna nets left after detailed routing in run 21
.. ===========================================================================

==========================================
Antennas after detailed routing, run 21
==========================================

Global routing of run 21 found 1,159 nets over the antenna ratio, and its
repair (``repair_antennas -iterations 5 -ratio_margin 30``) left 10. After
detailed routing 133 nets were over the ratio. This record compares the
two reports of run 21, ``7_antennas_found.rpt`` (global routes, before
repair), ``7_antennas.rpt`` (global routes, after repair) and
``8_antennas.rpt`` (detailed routes), with the routing guides saved in
``7_global_route.odb``.

.. code-block:: none

   [INFO GRT-0302] Inserted 1108 jumpers for 973 nets.
   [INFO GRT-0015] Inserted 4018 diodes.
   [INFO GRT-0302] Inserted 120 jumpers for 104 nets.
   [INFO GRT-0015] Inserted 1712 diodes.

Findings
========

Only 14 of the 133 nets were over the ratio on the global routes before
repair. The other 119 were under it on the global routes and went over it
on the detailed routes, so no margin was applied to them at all. On the
detailed routes the worst layer of each net is met3 on 70 nets, met2 on 37
and met1 on 26, and the side-area ratio exceeds the rule by the factors
below.

.. table:: Detailed-route antenna ratio over the rule, run 21's 133 nets

   ============== =========== ========== ========
   median         90th pct.   worst      nets
   ============== =========== ========== ========
   1.46           3.30        12.40      133
   ============== =========== ========== ========

By name, 52 are nets of buffers that repair added (``net*``), 30 are
channel nets between junction buffers, 21 are plain logic nets, 10 are
clock nets, and the rest are named signals and the reset and scan_en
trees. The worst are channel nets along a whole channel, for example
``channel_net_1456`` (met3 side area 12.4 times the rule, 821 um routed),
and ``net3099``, a single met1 run of 900 um between ``wire3100`` and
``channel_buf_7``, whose guide is one met1 box over the same span and which
the global-route check did not list.

Global repair also inserted 1,247 jumpers in its iterations. A jumper is a
layer change in the global route, and the detailed router is not bound to
make it. Which of the 14 nets that were over the ratio on the global routes
lost their jumpers was not found.

Proposal
========

A ratio margin that covered the 90th percentile above would be about 70%,
against 30 now, and would put diodes on several times as many nets; it was
not tried. Because most of the nets are long channel and repair nets,
whose length is known at placement, the cheaper fix is to hold their
length down there: the channel nets are now repaired with a slew margin at
placement (see the record of the port registers and channel nets),
which buffers the longest of them. Diodes only (``repair_antennas
-diode_only``) would keep the global repair's fixes through detailed
routing, at the cost of more diodes.

Not checked
===========

Nothing of the above was run through global and detailed routing in this
session; ``flow/global_route.tcl`` is unchanged. The global-route ratios of
the 119 nets below the rule are not in the reports, so the ratio between
the detailed and global estimate is known for 14 nets only (median 2.9).

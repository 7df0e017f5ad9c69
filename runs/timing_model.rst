.. ===========================================================================
.. timing_model.rst
.. Block timing model against flat routed timing
.. ===========================================================================

=====================================
Timing model against flat timing
=====================================

1. Cause
========

The hand-off Liberty models are written by OpenSTA's
``write_timing_model`` from the routed block, one corner a session. The
command leaves out the SDC's timing derates, which sign-off applies: 5 % on
cells and wires early and late, and 10 % on the SRAM. On a clock tree of
2 to 4 ns at ss this moves every port figure by a few hundred ps, so the
model was optimistic at every port. The hand-off check until now compared
only ``out_valid`` and ``in_valid``, and reported the gap without failing.
The tool's own lines on run 21's slow model were:

.. code-block:: none

   views: slow    out_valid_rise model   2.4148 ns  flat   2.4734 ns  gap  -58.6 ps
   views: slow    in_valid_rise  model  -0.1685 ns  flat   0.0700 ns  gap -238.5 ps

A Liberty delay arc also holds one clock-to-output for both max and min
paths, so a model that bounds the late figure is optimistic for hold at the
chip by the spread between late and early, which the derates widen.

2. Fix
======

``scripts/check_timing_model.tcl`` measures four figures at every port
against each clock that its paths reach: the setup time before the
reference edge (the next edge of the launching clock, which is also the
bound of a reset port's maximum delay), the hold time after the edge, and
the latest and earliest clock-to-output. The flat side reads the hand-off
netlist and SPEF of the corner with the functional constraints, the clock
ports undriven as the model was written and clock uncertainty at 0. The
model side places the model in a wrapper with the same clocks, drivers,
loads and case analysis, every port delay at 0 and no derates. Each side
runs in a session of its own. The check fails when a figure of the model
is optimistic by more than 10 ps or missing.

The margin session of the view flow (``VIEW_WRITE=margin``) takes the same
figures for the model as written, and moves each port's arcs by its gap
plus 5 ps where the model is optimistic: setup and hold constraints up, the
late clock-to-output up in ``molfetta_tdi_<corner>.lib``, and the early
clock-to-output down in ``molfetta_tdi_<corner>_early.lib``, which the chip
reads with ``-min``. The model as written is kept in
``timing_model/`` of the build folder. The check runs after the margins in
``make views-handoff``, where a failing model is deleted, and again in
``make signoff`` as ``check-timing-model``.

3. Results
==========

Run 21's final database, with the SPEF of each corner extracted by the view
flow, was used throughout. The figures cover 659 port, clock and edge
combinations at each corner. ``make views-handoff check-timing-model`` was
run with two threads on a build folder holding links to run 21's final
database and GDS, and built every view from them. The worst optimism of the model as written is
given below in ps, by interface, with the bit where it is worst at ss.

.. table:: Optimism of the model as written (run 21, ps)

   ============== ============== ====== ======= ====== ==============
   interface      figure         ss     tt      ff     worst bit (ss)
   ============== ============== ====== ======= ====== ==============
   cell input     setup          242    135     89     ``in_valid``
   cell input     hold           237    133     88     ``in_valid``
   cell input     late output    227    124     81     ``in_ready``
   cell input     early output   226    124     81     ``in_ready``
   output stream  setup          260    133     84     ``out_ready``
   output stream  hold           135    74      48     ``out_ready``
   output stream  late output    136    72      46     ``out_i[11]``
   output stream  early output   136    71      46     ``out_i[11]``
   APB and irq    setup          186    95      61     ``psel``
   APB and irq    hold           96     53      35     ``psel``
   APB and irq    late output    124    66      43     ``prdata[4]``
   APB and irq    early output   124    66      43     ``prdata[4]``
   resets         setup          1,498  902     614    ``fec_rst_n``
   resets         hold           280    157     106    ``cell_rst_n``
   scan ports     setup          285    157     105    ``scan_in[1]``
   scan ports     hold           316    175     118    ``scan_in[1]``
   scan ports     late output    455    248     161    ``scan_out[5]``
   scan ports     early output   455    248     160    ``scan_out[5]``
   ============== ============== ====== ======= ====== ==============

The check failed on every model as written, which is its run on a bad
input. The slow model that ``make views-handoff`` kept in ``timing_model/``
failed the final script the same way, and a missing model or an unknown
corner fails before any session starts:

.. code-block:: none

   check_timing_model: FAIL, 659 of 659 figures of the slow model are optimistic by more than 10 ps or missing
   check_timing_model: FAIL, 659 of 659 figures of the typical model are optimistic by more than 10 ps or missing
   check_timing_model: FAIL, 606 of 659 figures of the fast model are optimistic by more than 10 ps or missing

The reset ports carry the largest gaps. Their bound is a maximum delay of
one period with clock latency ignored, which the model turns into a setup
arc against the clock pin, where the capture latency is counted.

After the margins every figure at every corner is 5.0 ps pessimistic, and
the check passes:

.. code-block:: none

   views: slow model margined, largest setup 1.503 ns, hold 0.321 ns, late 0.460 ns, early 0.460 ns
   check_timing_model: slow model bounds flat timing within 10 ps at all 659 figures
   views: typical model margined, largest setup 0.907 ns, hold 0.180 ns, late 0.253 ns, early 0.253 ns
   views: fast model margined, largest setup 0.619 ns, hold 0.123 ns, late 0.166 ns, early 0.165 ns
   check_timing_model: fast model bounds flat timing within 10 ps at all 659 figures

No port's path passes through an SRAM, so no figure rests on the SRAM's
typical-only view. The check would mark such a figure as an estimate.

4. Open
=======

The margins are measured at one operating point: inputs driven by
``sky130_fd_sc_hd__buf_4``, outputs loaded with 15 fF and an ideal edge at
each clock pin. The input constraints are scalars at that slew, and the
output tables shift by a constant, so the model was not checked at other
slews or loads. With the clock ports driven by ``sky130_fd_sc_hd__buf_4``,
as sign-off drives them, the fec_clk latency at ss is about 1 ns longer,
since the driver meets the wire to the first clock buffer. The chip's
clock driver at each clock pin is therefore timed at the chip and is not
in the model. ``scan_en`` and ``test_mode`` have no arcs, being constant in
functional mode, and the shift mode has no model.

5. Other hand-off views
=======================

The rest of the hand-off folder of run 21 was checked against its list.
The abstract has every signal pin on met2 or met3 at the edge named in the
specification, section 6.3, obstructions on li1 and met1 to met4 over the
whole outline, and ``VDD`` and ``VSS`` as met5 straps. Both netlists and
the three SPEF files were there, but ``views-handoff`` did not name the
netlist with supply pins or the SPEF files, so a partial folder could count
as made. The target now names every file. The functional and shift SDC
source nothing, and were read in a plain OpenSTA session with the hand-off
netlist, the slow SPEF and the kit's Liberty files only, without a warning:

.. table:: Hand-off SDC read alone (run 21, ss)

   ====== ============================ ============================
   mode   worst setup, ns              worst hold, ns
   ====== ============================ ============================
   func   -1.742 (sign-off -1.742)     0.359 (sign-off 0.359)
   shift  12.910 (sign-off 12.896)     0.359 (sign-off 0.359)
   ====== ============================ ============================

The shift figures differ by 14 ps, which was not traced. The functional SDC
written by ``make views-handoff`` in this run is byte for byte the one of
run 21.

6. Release run
==============

Run 25, from the commit of release 1.0, built the models in
``make -k -j2 signoff`` and checked them there. The margins that the views
stage folded into the arcs, and the check's result, were:

.. code-block:: none

   views: slow model margined, largest setup 1.216 ns, hold 0.266 ns, late 0.427 ns, early 0.427 ns
   views: fast model margined, largest setup 0.447 ns, hold 0.100 ns, late 0.151 ns, early 0.151 ns
   views: typical model margined, largest setup 0.676 ns, hold 0.147 ns, late 0.232 ns, early 0.232 ns
   check_timing_model: slow model bounds flat timing within 10 ps at all 659 figures
   check_timing_model: fast model bounds flat timing within 10 ps at all 659 figures
   check_timing_model: typical model bounds flat timing within 10 ps at all 659 figures

The hand-off SDC was not read alone again in run 25.

7. Runs 32 and 33: a port among a path's points
===============================================

In runs 32 and 33 the hand-off models stopped at the margin step of every
corner, in the flat measurement of ``scripts/check_timing_model.tcl``:

.. code-block:: none

   Error 2201: check_timing_model.tcl line 1, get_property -object_type must be specified with object name argument.

The script looks for an SRAM among the cells of each path's points, and
for a point on a port ``get_cells -of_objects`` gives every cell on the
port's net. Since the inputs' hold margin of runs/port_hold.rst, an input
net can hold a hold buffer and a diode as well (``hold6211`` and
``ANTENNA_244`` in run 33), so two cells came back and ``get_property``
took the list for a name. Ports are now passed over there (commit
7e47edd). With that script, ``make -k -j2 THREADS=8 views-handoff
check-timing-model`` on run 33's build, in its checkout with the script
replaced, wrote and checked the models:

.. code-block:: none

   views: slow model margined, largest setup 1.173 ns, hold 0.292 ns, late 0.403 ns, early 0.402 ns
   views: fast model margined, largest setup 0.435 ns, hold 0.109 ns, late 0.146 ns, early 0.146 ns
   views: typical model margined, largest setup 0.651 ns, hold 0.162 ns, late 0.225 ns, early 0.225 ns
   check_timing_model: slow model bounds flat timing within 10 ps at all 657 figures
   check_timing_model: fast model bounds flat timing within 10 ps at all 657 figures
   check_timing_model: typical model bounds flat timing within 10 ps at all 657 figures

Run 34 was started from commit 9bae4ea, before the fix, and its models
will stop in the same place.

.. ===========================================================================
.. merge_wait.rst
.. Merges that wait for a free bank, and the held APB answer
.. ===========================================================================

===========================================
Waiting merges and the held APB answer
===========================================

Two defects of the RTL were found after run 38, at the ports and in the
crossing structure, and both were mended in one change of RTL and sign-off
configuration, laid out from an empty build folder in run 40.

1. Reader stalls with two pipes at one branch number
====================================================

A merge claimed its bank exactly MERGE_LAG (K) cycles after its cell's own
read, and any read of that bank in that cycle stalled. Row or branch r of
either pipe lives in bank ``r mod 8``, so with two convolutional pipes whose
one-cell subslices alternate, the grant K cycles after a merge was the other
pipe's read at the same branch number, in the merge's bank. A block pipe
read beside a convolutional pipe did the same. The specification's reason
that the fixed lag costs nothing held for one pipe only.

The bench's new stall phases (``+test=workload``), run on the RTL of commit
1242620 and of commit 141c019, give:

.. table:: Workload stall phases, old and new issue stage

   ===================================== ===================== ==========
   figure                                1242620 (fixed lag)   141c019
   ===================================== ===================== ==========
   reader_stall_ppm, worst interval      456,321               0
   input_stall_cycles                    7,459                 0
   Nr 12, M 1, one-cell subslices, K 1   1,285 in 2,816 reads  0
   the same with two-cell subslices, K 2 999 in 2,816          0
   the same with three-cell subslices,   783 in 2,816          0
   K 3
   ===================================== ===================== ==========

Fix (commit 2d96672). Every write reaches port 0 in cycle 7 after its
cell's read, the old timing with K = 4. A merge waits in the issue stage,
by age, in loop flops (``u_reader.loop_merge_valid_q`` and
``loop_merge_bank_q``), until a cycle in which the stage does not read its
bank; one is served a cycle, the oldest eligible, and one that has waited
three cycles is served in the fourth whatever the read. The writer issues
the served merge's read from the write-pipeline stage that matches its age
and forms the word when the capture arrives. MERGE_LAG stays in the register
map with no effect (specification, sections 2.5, 2.6 and 3).

A review of the changed rule, by a reviewer who saw only the requirements
and the specification (design review record, cases V1 to V4), found that a
head read held back for FIFO room still kept the merges from its bank: with
two convolutional pipes at Nr 8, M 2, one-cell subslices and frame
reassembly taking a cell every 5 fec_clk cycles, the merge fell due just as
room came and stalled the read. The conv run's back-pressure phase measured
it on the RTL of commit c5564c8, and commit 141c019 mends it (a read held
back for room, a walk or the writer takes no bank):

.. table:: Back-pressure phase of the conv run, pipe 1 (stalls in reads)

   ===================== =========================== ==========
   output pace           c5564c8                     141c019
   ===================== =========================== ==========
   one cell every 5      289 in 896 (322,544 ppm)    0 in 896
   fec_clk cycles
   one cell every 4      194 in 896 (216,517 ppm)    0 in 896
   ===================== =========================== ==========

The reference model's stall study (run record Reference model stall rates)
gives no stall under the rule over 321,776,992 reads of the short-subslice
phases, and no search found an input in which a merge that falls due meets
a read of its bank. Merges served in their third and fourth cycle are
reached by two directed phases of the workload run, which cover the late
branches of the issue stage (line coverage 99.6% to 100%).

2. The APB answer under a cell_clk reset
========================================

The cell_clk reset cleared ``ack_rdata`` and set ``ack_slverr``
asynchronously while ``ack`` stayed high, and pclk loaded ``prdata`` and
``pslverr`` from them with the synchronized acknowledge as the only
qualifier, so a reset edge near the loading pclk edge could give a read
value with some bits cleared and ``pslverr`` low. Fix (commit d3fd337): the
answer has no reset, the acknowledge passes three pclk stages, one more than
the cell_clk reset status, and an access during which pclk has seen the
reset ends with ``pslverr`` high and ``prdata`` 0. The crossing entries
declare the acknowledge with three stages. On global placement of the old
RTL the crossings check fails ("stage 2 of 3 (u_apb.u_ack_sync.q) must feed
one flip-flop of its own clock and nothing else"); on the new RTL it passes.
An isolated register access takes 9 pclk cycles from its setup phase to
``pready`` (8 before), and back-to-back accesses about 11 (9 before).

3. Runs 39 and 40
=================

Run 39 (``make -k -j2 THREADS=8 signoff`` from an empty build folder, in a
clean clone of commit 4459543) was stopped at global routing when the
review's back-pressure case changed the RTL. At placement its functional
estimate read -0.10 ns of setup (TNS -0.88 ns, ``u_reader.addr_entry_q`` to
the banks' read addresses).

Run 40 is ``make -k -j2 THREADS=8 signoff`` from an empty build folder, in
a clean clone of commit 141c019. Its figures by stage, on the functional
SDC with the test controls at 0, read from the saved databases by one
script (setup at ss to register endpoints, hold at ff between registers):

.. table:: Run 40 by stage

   ============================== =============== ============= ==========
   stage                          setup WNS, TNS  hold WNS      overflow
   ============================== =============== ============= ==========
   placement                      +0.019, 0.00    +0.168        -
   clock tree                     +0.017, 0.00    +0.053        -
   global routing                 +0.182, 0.00    +0.067        0
   ============================== =============== ============= ==========

Detailed routing left no marker after 8 passes in 20 min (run 38: 14 passes). The ECO read
setup -0.025 ns and hold +0.043 ns on the detailed route's extraction (run
38: -0.127 and +0.033 ns), and its setup repair reached +0.094 ns with two
endpoints short of the 0.10 ns margin.

The ECO's reroute of 45,960 nets reached no marker after 10 passes, its
antenna rounds took 62, 7 and 2 nets to no marker, and one antenna buffer
(on ``_06800_``) was routed with no marker left.

Run 40's sign-off gave SIGNOFF FAIL with 26 checks passed, DRC, LVS, IR
(0.038%), crossings, equivalence, the bench, coverage (99.6% of lines,
98.3% of branches) and mutants (28 of 30, 18 of 20) among them:

.. code-block:: none

   OPEN  electrical   17 of 19 items passed, 303 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst _52808_/C1 0.7557 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 2 pins over; worst _52808_/C1 0.7557 ns (at most 0.75)
   FAIL  slack        47 of 49 items passed, 306 s
           fail hold/shift/tt_025C_1v80: -0.00398 ns (at least 0), u_fifo.rptr[5]$_DFFE_PN0P_/Q to
                u_fifo.u_rptr_sync.stage[23]$_DFF_PN0_/D; 1 of 21719 endpoints miss
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
   FAIL  record       12 of 22 items passed, 0 s

Setup met at every corner (+0.009 ns at ss in func), where run 38 missed
by -0.091 ns on the register file's read mux. Hold met in func (+0.013 ns
at ff) and at ss and ff in shift (+0.0032 ns at ff), but missed by 4 ps at
tt in shift, on a crossing that the shift mode times between two tester
clocks; the flow repairs shift-mode hold on the placement estimate at ss
and ff only. Of the project's own scripts, scan-shift (8 chains, 8,904
flops, no mismatch), reset-xprop (no unknown in 5,003 samples), check-hold
(0.35%) and the timing-model check (within 10 ps at all 657 figures of each
corner) passed, and check-clock missed 2 of its 8 items:

.. code-block:: none

   FAIL group/macro_clock            432 sinks, 3.461 to 4.174 ns, worst 0.524 ns from 3.65
   FAIL tree/insertion               4.174 ns at u_bank5.wr_data_q[30]$_DFFE_PP_/CLK, shortest 2.968 ns
   PASS tree/skew_others             0.764 ns over 8008 sinks, 2.968 to 3.732 ns

4. The write channel's macro taps in run 40
===========================================

The clock-tree stage's own report already had both write-channel macro
taps late (``cts: tap macro_clock_p2e target 3.650 aim 3.671 mean 4.176``,
``p2w ... mean 4.071``), where run 39, on nearly the same netlist, had
3.749 and 3.641 ns with the same subtrees. The difference was on their
branch: in run 40 ``clk_branch_array`` drove a third load,
``clk_pad_array_04952`` at (942.5, 1460.6) um, the pad of an ordinary tap
for three writer flops (``u_writer.stage_data_q[0][22]``, ``[23]``,
``[26]``) that global placement had put at the array's west edge, just
inside its bounds. Their tap hung on the same branch as the write channel's
macro taps, and its wire, 740 um west and 470 um north of the column gap,
slowed both.

Fix (commit 6766fdd, ``flow/cts.tcl``): ordinary sinks inside the array's
bounds take a branch of their own from the array junction. Run 41 took run
40's stages up to placement (copied to its own build folder; commit 6766fdd
changes none of their inputs) and built the tree again:

.. table:: Write-channel macro taps at the clock-tree stage

   ==================== ============ ============ ============
   tap                  aim (ns)     run 40 mean  run 41 mean
   ==================== ============ ============ ============
   macro_clock_p2e      3.671        4.176        3.761
   macro_clock_p2w      3.601        4.071        3.653
   array (3 sinks)      3.400        3.380        3.365
   ==================== ============ ============ ============

Run 41's figures by stage, read as run 40's:

.. table:: Run 41 by stage

   ============================== =============== ============= ==========
   stage                          setup WNS, TNS  hold WNS      overflow
   ============================== =============== ============= ==========
   clock tree                     +0.017, 0.00    +0.062        -
   global routing                 +0.060, 0.00    +0.068        0
   ============================== =============== ============= ==========

Detailed routing left no marker after 10 passes (24 min). The ECO read
setup -0.056 ns and hold -0.010 ns on the extraction, repaired them to
+0.081 and +0.053 ns, rerouted 45,846 nets to no marker, took 71, 5 and 2
nets through its antenna rounds to no marker, and put one antenna buffer
in.

5. Run 41's sign-off
====================

Every check of the sign-off command passed but three:

.. code-block:: none

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 16 pins over; worst ANTENNA_5363/DIODE 0.817 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 16 pins over; worst ANTENNA_5363/DIODE 0.817 ns (at most 0.75)
   FAIL  slack        48 of 49 items passed
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
   FAIL  record       12 of 22 items passed
   SIGNOFF FAIL molfetta_tdi (not signed off): 26 passed; failed: slack, record; open: electrical

Setup met at +0.055 ns (func, ss) and hold at +0.002 ns (ff, both modes);
shift-mode hold at tt, run 40's miss, read +0.058 ns. The slack check
failed only on its pending row, written for run 38's miss, and the record
check on runs/signoff.csv, which held release 1.0's figures (bench cycles
144,895 against 25,792, setup +0.055 against -0.967 ns, power 134.27
against 125.4 mW, wire length 5,247,355 against 5,804,970 um, and the
timed and excepted endpoints), and on four pending rows with nothing under
them. Of the 16 slew pins, 13 are on the net into ``u_bank1.rd_addr_q[7]``
(0.817 ns), which carries twelve diodes from the ECO's antenna rounds, put
in after its last slew repair. The project's own scripts all passed:

.. code-block:: none

   PASS group/macro_clock            432 sinks, 3.518 to 3.810 ns, worst 0.160 ns from 3.65
   PASS group/read_capture           264 sinks, 3.356 to 3.563 ns, worst 0.113 ns from 3.45
   PASS group/loop                   54 sinks, 3.501 to 3.659 ns, worst 0.109 ns from 3.55
   PASS tree/insertion               3.810 ns at u_bank6.wr_data_q[30]$_DFFE_PP_/CLK, shortest 2.973 ns
   PASS tree/skew_others             0.768 ns over 8008 sinks, 2.973 to 3.741 ns
   PASS hold_area 0.34%, limit 8.0%
   scan_shift: chains 8 flops 8904 mismatches 0
   reset_xprop: outputs 11 samples 5003 unknown 0 errors 0
   check_timing_model: slow model bounds flat timing within 10 ps at all 657 figures

runs/signoff.csv now holds run 41's figures, written by ``signoff run
signoff/molfetta_tdi.toml --record`` on run 41's build from a clean clone
of commit d36166e, and signoff/pending keeps the slew miss alone.

``make -k -j2 THREADS=8 signoff`` from a clean clone of commit 1613fa0,
with these files, on run 41's build (every stage stamp unchanged, so only
the sign-off and the project's own scripts ran again):

.. code-block:: none

   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN molfetta_tdi (not signed off): 28 passed; open: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults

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

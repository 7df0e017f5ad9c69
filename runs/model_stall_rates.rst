.. ===========================================================================
.. model_stall_rates.rst
.. Reader and input stall rates from the reference model
.. ===========================================================================

==================================
Reference model stall rates
==================================

1. Method
=========

The figures come from the cycle-level issue stage of the reference model
(model/tdi_model.py), run with the data path and the capacity check off, so
that configurations over capacity can still be timed. A merge read waits in
the issue stage for a cycle in which its bank is free of the read, one merge
going each cycle, and a merge still waiting in cycle 4 after its cell's own
read goes whatever the read. Only such a merge can stall a read. MERGE_LAG
(K) is written in every run and has no effect on the timing. Every visit
outside the bypass branch issues a read, primed or not, because the primed
flag is read after the grant. The queue holds 8 cells, ``in_ready`` follows
its occupancy at the start of the cycle, and the FIFO never fills.

The study has two groups of runs. In the first, a frame holds 32 subslices
with lengths drawn once between 32 and 96 cells (2,008 cells a frame), taken
by pipe 0 alone or alternating between the pipes, with SPLIT at 512 for one
pipe and 256 for two. Both pipes have the same Nr, taken from 8, 9, 10, 11,
12, 16, 24, 32, 64, 96, 120, 121, 122 and 123, with M = 1 and 4. Mixed means a convolutional pipe 0 and a block pipe 1
with Nc = 16. A convolutional pipe flags a block start every frame, so its
interval is one frame, and 16 intervals are counted. The interval of the
block pipe is the reading of one block of 16 Nr cells. Random input leaves
each cycle idle with probability 0.5 (seed 1). A sweep at Nr = 32 and M = 1
repeats the two-pipe workloads with a mean subslice of 1 to 256 cells and
intervals of at least 2,048 cells. For one convolutional pipe at Nr = 9, 10,
11, 12, 18 and 19, 256 patterns put 0 or 1 idle cycle ahead of the cells of
branches Nr - 2, Nr - 1, 0 and 1 over two turns. In the mixed case at
Nr = 8, 32 and 120, the block pipe fills one block, and pipe 0 then sends
two blocks' worth of cells with a periodic gap pattern of period 1 to 4, so
that the block is read in the idle cycles. These runs use K = 1, the sweep
and the mixed patterns K = 1 and 4, and the one-pipe patterns K = 1 to 4.

The second group covers short subslices. A frame holds 32 subslices of 1,
2, 3 or 4 cells that alternate pipe 0 and pipe 1, for two convolutional
pipes and for the mixed case, at the same Nr and M and at K = 1 to 4. The
input is gapless, random as above, or one of the 21 periodic gap patterns
of period 1 to 4 that do not repeat a shorter pattern (a 1 puts an idle
cycle ahead of a cell). Each run counts 8 intervals of at least 2,048
cells. At the block start of interval i, pipe 0 loads start branch i
and a convolutional pipe 1 loads branch 0, so that the intervals meet the
pipes at eight bank offsets. These are 20,608 runs. Cases a to d are the
same workload at Nr = 12 and M = 1, gapless, without loads, so that two
convolutional pipes run in step, and with Nc = 12 for the block pipe.

The figure of a run is its worst interval, in reader stalls per million
reads. The limit is 62,500 (the specification, section 2.7).

The new rule's figures come from commit f6cb919, in 363 s on four
processes:

.. code-block:: none

   python3 model/stall_rates.py --jobs 4 --out build/model/stall_rates.rst

The old rule's figures come from the same script beside the model of commit
1242620, which claimed the merge bank at the fixed lag K, in 312 s:

.. code-block:: none

   mkdir -p build/old_rule
   git show 1242620:model/tdi_model.py > build/old_rule/tdi_model.py
   git show f6cb919:model/stall_rates.py > build/old_rule/stall_rates.py
   python3 build/old_rule/stall_rates.py --jobs 4 --out build/old_rule/stall_rates.rst

2. Results
==========

2.1 Before and after
--------------------

The worst interval of each phase is given below, over every K that the
phase was run at. The figures in parentheses for cases a to d are those of
the RTL with the old rule, which were not run again here.

=================================================================  ==========================  ========
phase                                                              old rule                    new rule
=================================================================  ==========================  ========
two convolutional pipes, subslices of 1 to 4 cells, gapless        526,575                     0
two convolutional pipes, subslices of 1 to 4 cells, periodic gaps  529,586                     0
two convolutional pipes, subslices of 1 to 4 cells, random gaps    343,254                     0
mixed, subslices of 1 to 4 cells, gapless                          491,211                     0
mixed, subslices of 1 to 4 cells, periodic gaps                    427,083                     0
mixed, subslices of 1 to 4 cells, random gaps                      78,125                      0
case a, two convolutional pipes, 1-cell subslices, K = 1           459,488 (RTL 456,079)       0
case b, two convolutional pipes, 2-cell subslices, K = 2           360,341 (RTL 354,759)       0
case c, two convolutional pipes, 3-cell subslices, K = 3           284,632 (RTL 278,054)       0
case d, mixed, 1-cell subslices, K = 1, block pipe                 430,556 (RTL 83,333)        0
two convolutional pipes, 1-cell subslices, Nr = 32, K = 1          479,839                     0
mixed, 1-cell subslices, Nr = 32, K = 1                            472,656                     0
two convolutional pipes, 64-cell subslices                         5,464                       0
mixed, 64-cell subslices                                           43,750                      0
one convolutional pipe, idle cycles at the commutator wrap         91,667 (Nr 11, M 4, K 4)    0
block pipe read in the idle cycles of a convolutional pipe         70,833 to 93,750 (gaps 01)  0
gapless mixed bursts of 8 frames, reader and input stalls          6 to 10 and 0 to 4          0 and 0
=================================================================  ==========================  ========

Block mode alone and one convolutional pipe with random or gapless input
gave no stall under either rule.

2.2 Short subslices
-------------------

The new rule gives the following worst intervals for the second group of
runs. Every row count, M and K gave 0.

=====  ========  =======  =============  ===========  ===  ===  ===  ===  ======  ==========
pipes  subslice  gapless  periodic gaps  random gaps  K=1  K=2  K=3  K=4  stalls  reads
=====  ========  =======  =============  ===========  ===  ===  ===  ===  ======  ==========
conv2  1         0        0              0            0    0    0    0    0       40,092,864
conv2  2         0        0              0            0    0    0    0    0       40,092,864
conv2  3         0        0              0            0    0    0    0    0       39,465,424
conv2  4         0        0              0            0    0    0    0    0       40,092,864
mixed  1         0        0              0            0    0    0    0    0       40,680,192
mixed  2         0        0              0            0    0    0    0    0       40,680,192
mixed  3         0        0              0            0    0    0    0    0       39,957,072
mixed  4         0        0              0            0    0    0    0    0       40,715,520
=====  ========  =======  =============  ===========  ===  ===  ===  ===  ======  ==========

The old rule gave the following rows for the same runs.

=====  ========  =======  =============  ===========  =======  =======  =======  =======
pipes  subslice  gapless  periodic gaps  random gaps  K=1      K=2      K=3      K=4
=====  ========  =======  =============  ===========  =======  =======  =======  =======
conv2  1         526,575  529,586        343,254      526,575  523,622  366,071  529,586
conv2  2         371,032  500,000        181,920      312,992  371,032  500,000  500,000
conv2  3         279,365  343,000        103,795      189,342  263,527  341,000  343,000
conv2  4         241,042  347,253        95,499       186,608  215,886  285,714  347,253
mixed  1         491,211  427,083        78,125       491,211  306,250  400,000  306,250
mixed  2         416,667  283,203        62,500       266,276  416,667  273,438  191,406
mixed  3         273,438  118,056        55,556       171,875  250,000  273,438  242,188
mixed  4         250,000  76,389         70,312       166,667  250,000  250,000  250,000
=====  ========  =======  =============  ===========  =======  =======  =======  =======

2.3 Input stalls
----------------

Gapless block bursts of more than two blocks on one pipe give the following
counts, the same under both rules.

========  ======  =====  ============  =============  ======
block     blocks  cells  input stalls  reader stalls  cycles
========  ======  =====  ============  =============  ======
40 x 50   3       6000   0             0              8001
8 x 24    12      2304   0             0              2497
123 x 32  3       11808  0             0              15745
13 x 7    9       819    0             0              911
========  ======  =====  ============  =============  ======

Gapless mixed bursts of 8 frames at Nr = 8, 16, 32 and 64 with K = 1 and 4
(16,064 cells each) lose no input cycle and stall no read. The two-block-pipe
case ran 30 frames of 200 + 192 cells without gaps, with pipe 0 taking
blocks of 40 x 50 and pipe 1 one block of 8 x 24 a frame, at SPLIT = 256.

===========  ============  =============  ===========  ========
cells        input stalls  reader stalls  blocks read  abandons
===========  ============  =============  ===========  ========
11,760       0             0              3 and 30     0
===========  ============  =============  ===========  ========

2.4 Capacity
------------

The largest Nr of a convolutional pipe, with every smaller Nr fitting too, is
given below with the words that the fullest bank needs at Nr and at Nr + 1.

=  ===  ==========  ===========  ===============
M  Lp   largest Nr  words at Nr  words at Nr + 1
=  ===  ==========  ===========  ===============
1  512  123         512          528
1  256  85          253          264
2  512  86          506          517
2  256  60          256          264
4  512  60          504          520
4  256  41          245          258
=  ===  ==========  ===========  ===============

A block pipe of 128 rows fits the following columns.

===  ===  ==========  ==============  =============
Nr   Lp   largest Nc  words a buffer  cells a block
===  ===  ==========  ==============  =============
128  512  32          256             4096
128  256  16          128             2048
===  ===  ==========  ==============  =============

3. Findings
===========

With the fixed lag, a merge took its bank in one cycle whatever else wanted
it, so every read of that bank in that cycle stalled. Two pipes in step with
short subslices, a block pipe read next to merging cells, and idle cycles at
the commutator wrap all put such a read there, at up to 529,586 stalls per
million. A merge that waits gives way to the read instead, and the reads
that stalled before now delay the merge by one to three cycles. In case a
every merge goes in cycle 2. No run of the study stalled a read, over
321,776,992 reads in the short-subslice runs alone, and the figures do not
depend on K.

Merges do reach cycle 4. The self-test with Nr = 10 beside Nr = 12 and
subslices of 3 and 2 cells shows some, each with the read of that cycle in
another bank. No input was found that makes such a merge stall a read, so
the self-test of that stall sets the pending merges by hand.

A start-branch load is held for max(s, 8) cycles in the model, the bound, so
the loads at every interval of the short-subslice runs cost input cycles.
These are not reader stalls.

The model's old-rule figures for cases a to c lie within 2.5% of the RTL's,
but its 430,556 for case d is about five times the RTL's 83,333, so the two
did not run case d alike. The cause was not found. The study uses the same
Nr on both pipes, and pipes of different Nr were run only in the self-tests.
A full FIFO, the RTL's exact queue timing and M other than 1 and 4 were not
studied.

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
that configurations over capacity can still be timed. The fit column gives
whether the configuration fits at M = 1 and at M = 4, with SPLIT at 512 for
one pipe and 256 for two. A frame holds 32 subslices with lengths drawn once
between 32 and 96 cells (2,008 cells a frame), taken by pipe 0 alone or
alternating between the pipes. Mixed means a convolutional pipe 0 and a block
pipe 1. A convolutional pipe flags a block start every frame, so its interval
is one frame, and 16 intervals are counted. A block pipe has Nc = 16, so its
interval is the reading of one block of 16 Nr cells. Gapless input offers a
cell every cycle; random input leaves each cycle idle with probability 0.5
(seed 1). The smallest K is 1, or 2 where Nr mod 8 = 1, and the largest K is
4, or 3 where Nr mod 8 = 4. Every visit outside the bypass branch issues a
read, primed or not, because the primed flag is read after the grant. The
queue holds 8 cells, ``in_ready`` follows its occupancy at the start of the
cycle, and the FIFO never fills. The study ran in 99 s on two threads with:

.. code-block:: none

   python3 model/stall_rates.py --jobs 2 --out build/model/stall_rates.rst

2. Results
==========

2.1 Reader stalls
-----------------

Each entry below gives the worst interval and the mean over all intervals
(all stalls over all reads), in stalls per million reads. With two pipes the
figures are those of the worse pipe. The limit is 62,500.

Block mode gives the following rates.

===  =  =======  ================  ===============  =================  ================
Nr   K  fits     one pipe gapless  one pipe random  two pipes gapless  two pipes random
===  =  =======  ================  ===============  =================  ================
8    1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
9    2  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
10   1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
11   1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
12   1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
16   1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
24   1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
32   1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
64   1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
96   1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
120  1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
121  2  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
122  1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
123  1  yes/yes  0 / 0             0 / 0            0 / 0              0 / 0
===  =  =======  ================  ===============  =================  ================

One convolutional pipe with the smallest K gives the following rates.

===  =  =======  ===========  ==========  ===========  ==========
Nr   K  fits     M=1 gapless  M=1 random  M=4 gapless  M=4 random
===  =  =======  ===========  ==========  ===========  ==========
8    1  yes/yes  0 / 0        0 / 0       0 / 0        0 / 0
9    2  yes/yes  0 / 0        0 / 0       0 / 0        0 / 0
10   1  yes/yes  0 / 0        0 / 0       0 / 0        0 / 0
11   1  yes/yes  0 / 0        0 / 0       0 / 0        0 / 0
12   1  yes/yes  0 / 0        0 / 0       0 / 0        0 / 0
16   1  yes/yes  0 / 0        0 / 0       0 / 0        0 / 0
24   1  yes/yes  0 / 0        0 / 0       0 / 0        0 / 0
32   1  yes/yes  0 / 0        0 / 0       0 / 0        0 / 0
64   1  yes/no   0 / 0        0 / 0       0 / 0        0 / 0
96   1  yes/no   0 / 0        0 / 0       0 / 0        0 / 0
120  1  yes/no   0 / 0        0 / 0       0 / 0        0 / 0
121  2  yes/no   0 / 0        0 / 0       0 / 0        0 / 0
122  1  yes/no   0 / 0        0 / 0       0 / 0        0 / 0
123  1  yes/no   0 / 0        0 / 0       0 / 0        0 / 0
===  =  =======  ===========  ==========  ===========  ==========

One convolutional pipe with the largest K gives the following rates.

===  =  =======  ===========  ===============  ===========  ===============
Nr   K  fits     M=1 gapless  M=1 random       M=4 gapless  M=4 random
===  =  =======  ===========  ===============  ===========  ===============
8    4  yes/yes  0 / 0        0 / 0            0 / 0        0 / 0
9    4  yes/yes  0 / 0        0 / 0            0 / 0        0 / 0
10   4  yes/yes  0 / 0        9,408 / 5,464    0 / 0        13,835 / 10,409
11   4  yes/yes  0 / 0        19,178 / 14,517  0 / 0        20,274 / 15,646
12   3  yes/yes  0 / 0        0 / 0            0 / 0        0 / 0
16   4  yes/yes  0 / 0        0 / 0            0 / 0        0 / 0
24   4  yes/yes  0 / 0        0 / 0            0 / 0        0 / 0
32   4  yes/yes  0 / 0        0 / 0            0 / 0        0 / 0
64   4  yes/no   0 / 0        0 / 0            0 / 0        0 / 0
96   4  yes/no   0 / 0        0 / 0            0 / 0        0 / 0
120  4  yes/no   0 / 0        0 / 0            0 / 0        0 / 0
121  4  yes/no   0 / 0        0 / 0            0 / 0        0 / 0
122  4  yes/no   0 / 0        1,005 / 439      0 / 0        2,008 / 785
123  4  yes/no   0 / 0        4,016 / 1,255    0 / 0        4,518 / 1,506
===  =  =======  ===========  ===============  ===========  ===============

Two convolutional pipes with the smallest K give the following rates.

===  =  =======  =============  ===========  =============  ===========
Nr   K  fits     M=1 gapless    M=1 random   M=4 gapless    M=4 random
===  =  =======  =============  ===========  =============  ===========
8    1  yes/yes  4,494 / 913    2,307 / 649  4,499 / 1,054  2,307 / 649
9    2  yes/yes  3,405 / 1,244  2,270 / 691  3,405 / 1,106  3,319 / 761
10   1  yes/yes  4,372 / 1,161  2,186 / 546  5,464 / 1,093  3,279 / 546
11   1  yes/yes  3,330 / 971    2,220 / 416  3,330 / 1,217  2,220 / 676
12   1  yes/yes  3,304 / 1,101  1,101 / 619  3,219 / 1,073  1,101 / 550
16   1  yes/yes  3,148 / 983    3,145 / 656  4,193 / 983    3,148 / 590
24   1  yes/yes  4,103 / 1,154  3,077 / 770  4,107 / 1,090  2,105 / 705
32   1  yes/yes  4,061 / 1,078  3,046 / 716  4,061 / 1,015  3,046 / 571
64   1  yes/no   3,996 / 1,089  2,051 / 705  2,049 / 833    1,998 / 513
96   1  no/no    4,970 / 1,428  3,976 / 869  4,970 / 1,242  3,976 / 807
120  1  no/no    2,973 / 1,145  1,982 / 700  3,964 / 1,177  2,973 / 682
121  2  no/no    4,960 / 1,363  2,035 / 558  4,960 / 1,053  2,035 / 558
122  1  no/no    3,968 / 1,115  1,984 / 434  3,968 / 1,239  1,984 / 509
123  1  no/no    4,955 / 1,399  3,052 / 763  2,976 / 1,081  2,035 / 620
===  =  =======  =============  ===========  =============  ===========

Two convolutional pipes with the largest K give the following rates.

===  =  =======  =============  ===============  =============  ===============
Nr   K  fits     M=1 gapless    M=1 random       M=4 gapless    M=4 random
===  =  =======  =============  ===============  =============  ===============
8    4  yes/yes  3,460 / 2,162  3,460 / 865      2,307 / 1,514  3,460 / 1,124
9    4  yes/yes  4,425 / 1,703  3,405 / 993      3,405 / 1,037  2,270 / 922
10   4  yes/yes  4,484 / 2,382  13,453 / 7,778   5,605 / 2,102  19,058 / 12,473
11   4  yes/yes  6,486 / 2,772  22,727 / 15,886  5,549 / 2,081  24,892 / 18,314
12   3  yes/yes  5,365 / 2,481  5,507 / 1,140    5,365 / 1,743  5,507 / 1,307
16   4  yes/yes  3,229 / 2,018  3,229 / 1,076    3,229 / 1,480  2,153 / 1,211
24   4  yes/yes  3,161 / 2,106  3,158 / 1,154    2,107 / 1,185  3,158 / 1,119
32   4  yes/yes  3,125 / 2,018  3,125 / 1,042    3,125 / 1,367  2,083 / 911
64   4  yes/no   3,077 / 1,986  3,074 / 1,025    3,077 / 1,217  2,051 / 833
96   4  no/no    3,061 / 1,657  2,982 / 994      3,058 / 1,275  2,982 / 956
120  4  no/no    2,037 / 1,463  2,976 / 992      2,035 / 1,208  2,976 / 954
121  4  no/no    5,946 / 1,717  2,973 / 929      4,955 / 1,208  2,037 / 929
122  4  no/no    4,069 / 1,717  4,955 / 1,145    3,052 / 1,335  4,955 / 1,526
123  4  no/no    3,052 / 1,526  5,086 / 2,540    3,052 / 1,272  7,121 / 2,988
===  =  =======  =============  ===============  =============  ===============

The mixed case with the smallest K gives the following rates.

===  =  =======  ==============  ==============  ==============  ==============
Nr   K  fits     M=1 gapless     M=1 random      M=4 gapless     M=4 random
===  =  =======  ==============  ==============  ==============  ==============
8    1  yes/yes  7,812 / 810     39,062 / 7,928  7,812 / 926     39,062 / 7,697
9    2  yes/yes  13,889 / 1,505  34,722 / 6,481  13,889 / 1,331  41,667 / 7,350
10   1  yes/yes  6,250 / 1,157   43,750 / 7,407  6,250 / 1,042   31,250 / 8,275
11   1  yes/yes  11,364 / 986    28,409 / 8,291  11,364 / 1,160  34,091 / 8,813
12   1  yes/yes  5,208 / 926     41,667 / 8,970  10,417 / 1,042  41,667 / 9,259
16   1  yes/yes  3,906 / 933     19,531 / 8,745  3,906 / 933     31,250 / 8,454
24   1  yes/yes  5,208 / 1,215   20,833 / 9,549  5,208 / 1,157   20,833 / 8,507
32   1  yes/yes  3,906 / 1,065   25,391 / 8,878  3,906 / 1,006   17,578 / 8,404
64   1  yes/no   2,930 / 671     15,625 / 8,179  1,953 / 488     15,625 / 8,118
96   1  no/no    3,255 / 1,302   13,672 / 9,411  3,255 / 1,125   10,417 / 7,753
120  1  no/no    2,083 / 1,042   15,104 / 8,275  2,083 / 1,100   9,896 / 6,887
121  2  no/no    3,616 / 1,808   11,364 / 8,071  2,066 / 1,291   12,397 / 7,877
122  1  no/no    3,074 / 1,025   13,832 / 9,477  3,074 / 1,153   10,246 / 8,709
123  1  no/no    3,049 / 1,080   11,687 / 8,130  2,033 / 1,080   13,211 / 9,845
===  =  =======  ==============  ==============  ==============  ==============

The mixed case with the largest K gives the following rates.

===  =  =======  ==============  ===============  ==============  ===============
Nr   K  fits     M=1 gapless     M=1 random       M=4 gapless     M=4 random
===  =  =======  ==============  ===============  ==============  ===============
8    4  yes/yes  7,812 / 1,100   31,250 / 7,118   7,812 / 984     39,062 / 7,870
9    4  yes/yes  13,889 / 2,141  41,667 / 7,581   13,889 / 1,736  41,667 / 7,407
10   4  yes/yes  12,500 / 1,678  25,000 / 7,581   6,250 / 1,331   43,750 / 11,141
11   4  yes/yes  11,364 / 2,377  34,091 / 14,776  11,364 / 1,681  28,409 / 17,135
12   3  yes/yes  10,417 / 2,315  26,042 / 8,391   5,208 / 1,678   31,250 / 8,738
16   4  yes/yes  7,812 / 1,224   27,344 / 7,812   3,906 / 933     27,344 / 7,754
24   4  yes/yes  5,208 / 1,157   23,438 / 7,465   2,604 / 752     23,438 / 7,639
32   4  yes/yes  3,906 / 1,243   19,531 / 8,108   3,906 / 829     17,578 / 7,043
64   4  yes/no   1,953 / 1,099   11,719 / 6,714   1,953 / 854     10,742 / 6,897
96   4  no/no    1,953 / 1,125   11,719 / 8,168   1,302 / 651     10,417 / 6,274
120  4  no/no    1,562 / 810     10,938 / 6,887   1,562 / 637     9,896 / 6,481
121  4  no/no    4,132 / 1,614   14,979 / 8,523   2,583 / 1,033   11,364 / 6,263
122  4  no/no    1,537 / 961     15,881 / 9,029   1,537 / 576     11,783 / 7,877
123  4  no/no    2,033 / 1,143   10,671 / 8,702   1,016 / 699     13,211 / 9,210
===  =  =======  ==============  ===============  ==============  ===============

The stall rate of two pipes depends on the subslice length. The table below
repeats the workload at Nr = 32 and M = 1 with a mean subslice of 1 to 256
cells and intervals of at least 2,048 cells.

=====  ========  =================  =================  ===============  ===============
pipes  subslice  K=1 gapless        K=1 random         K=4 gapless      K=4 random
=====  ========  =================  =================  ===============  ===============
conv2  1         479,839 / 477,571  301,411 / 262,223  0 / 0            40,323 / 28,667
conv2  2         53,456 / 34,274    32,258 / 17,569    35,023 / 27,362  35,380 / 24,259
conv2  4         19,713 / 14,080    13,757 / 7,112     26,455 / 24,392  25,397 / 16,592
conv2  8         11,446 / 7,999     8,325 / 4,488      16,649 / 14,568  15,609 / 8,975
conv2  16        6,024 / 4,142      4,049 / 1,694      11,134 / 9,614   6,073 / 4,017
conv2  64        4,061 / 1,078      3,046 / 716        3,125 / 2,018    3,125 / 1,042
conv2  256       816 / 323          544 / 187          737 / 442        1,088 / 306
mixed  1         472,656 / 448,242  41,016 / 22,095    0 / 0            33,203 / 16,235
mixed  2         66,406 / 32,254    21,484 / 12,667    44,922 / 26,842  27,344 / 14,342
mixed  4         21,484 / 13,021    21,484 / 10,308    27,344 / 20,128  29,297 / 13,726
mixed  8         11,719 / 6,451     25,391 / 10,239    21,484 / 12,902  21,484 / 11,068
mixed  16        9,766 / 3,906      23,438 / 11,108    5,859 / 4,822    23,438 / 9,216
mixed  64        3,906 / 1,065      25,391 / 8,878     3,906 / 1,243    19,531 / 8,108
mixed  256       1,953 / 267        31,250 / 8,501     1,953 / 393      31,250 / 8,206
=====  ========  =================  =================  ===============  ===============

2.2 Worst gap patterns
----------------------

Random gaps do not find the worst case, so two searches were made. For one
convolutional pipe, the input is gapless except for 0 or 1 idle cycle ahead
of the cells of branches Nr - 2, Nr - 1, 0 and 1, chosen separately for two
turns of the commutator (256 patterns). The worst rate found is given below,
with a dash for the K that the rule of the specification, section 2.5,
excludes.

==  ========  =  ===  ===  ======  ======
Nr  Nr mod 8  M  K=1  K=2  K=3     K=4
==  ========  =  ===  ===  ======  ======
9   1         1  -    0    0       0
9   1         4  -    0    0       0
10  2         1  0    -    37,209  37,037
10  2         4  0    -    50,926  50,926
11  3         1  0    0    -       66,667
11  3         4  0    0    -       91,667
12  4         1  0    0    0       -
12  4         4  0    0    0       -
18  2         1  0    -    19,656  19,608
18  2         4  0    -    26,961  26,961
19  3         1  0    0    -       37,037
19  3         4  0    0    -       50,926
==  ========  =  ===  ===  ======  ======

For the mixed case, pipe 1 fills one block, and pipe 0 then sends two blocks'
worth of cells with a periodic gap pattern of period 1 to 4, so that the
block is read in the idle cycles. The worst pattern for the block pipe is
given below. Pattern 0101 puts an idle cycle ahead of every second cell.

===  =  ===============  ===========
Nr   K  worst / mean     gap pattern
===  =  ===============  ===========
8    1  85,938 / 57,617  0101
8    4  93,750 / 57,617  0101
32   1  78,125 / 69,824  0101
32   4  72,266 / 69,824  0101
120  1  70,833 / 67,773  0101
120  4  71,354 / 67,773  0101
===  =  ===============  ===========

2.3 Input stalls
----------------

Gapless block bursts of more than two blocks on one pipe give the following
counts.

========  ======  =====  ============  =============  ======
block     blocks  cells  input stalls  reader stalls  cycles
========  ======  =====  ============  =============  ======
40 x 50   3       6000   0             0              8001
8 x 24    12      2304   0             0              2497
123 x 32  3       11808  0             0              15745
13 x 7    9       819    0             0              911
========  ======  =====  ============  =============  ======

Gapless mixed bursts of 8 frames, with Nr on both pipes, give the following
counts. The first input stall is given as a cycle number.

==  =  ======  =====  =============  ============  =================
Nr  K  frames  cells  reader stalls  input stalls  first input stall
==  =  ======  =====  =============  ============  =================
8   1  8       16064  6              0             -
8   4  8       16064  10             4             10439
16  1  8       16064  7              1             16024
16  4  8       16064  8              2             10439
32  1  8       16064  9              3             14550
32  4  8       16064  10             4             10440
64  1  8       16064  7              1             16024
64  4  8       16064  8              2             14689
==  =  ======  =====  =============  ============  =================

The two-block-pipe case ran 30 frames of 200 + 192 cells without gaps, with
pipe 0 taking blocks of 40 x 50 and pipe 1 one block of 8 x 24 a frame, at
SPLIT = 256.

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

Block mode never stalls the reader, because block writes never merge. The
gapless block bursts and the two-block-pipe case lose no input cycle. One
convolutional pipe does not stall with K = 1, or K = 2 where Nr mod 8 = 1,
under any input. With a larger K an idle cycle shortens the distance from a
merge to the read at the commutator wrap, and stalls occur where
2 <= Nr mod 8 <= K - 1 (Nr of 10, 11, 122 and 123 above) and nowhere else.
The rule of the specification, section 2.5, therefore holds for gapless input
only. At Nr = 11 and K = 4 the worst gap pattern misses the limit, with
66,667 ppm at M = 1 and 91,667 ppm at M = 4. Two pipes stall at subslice
boundaries, where the last merges of one pipe meet the first reads of the
other. With subslices of about 64 cells the worst interval stays below 25,000
ppm for two convolutional pipes and below 44,000 ppm for the mixed case.
Single-cell subslices miss the limit with K = 1 (479,839 ppm for two
convolutional pipes, 472,656 ppm for the mixed case), and the mixed case
misses it with two-cell subslices too (66,406 ppm). In the mixed case the
block pipe is read in idle cycles next to merging cells, and with an idle
cycle ahead of every second convolutional cell it misses the limit at every
row count tried (70,833 to 93,750 ppm worst, 57,617 to 69,824 ppm mean). In a
gapless mixed burst every reader stall is a lost cycle. The queue absorbs
six, so the input stalled after 10,439 to 16,024 cycles, and a long enough
gapless mixed burst always stalls the input. One convolutional pipe at M = 1
fits the whole memory up to Nr = 123, where banks 0 and 1 are full, and two
pipes at an even split fit up to Nr = 85. A block pipe of 128 rows (or 123,
which needs the same 16 words a column pair) takes Nc up to 32 over the whole
memory and 16 at an even split.

The random-gap worst figures are sample maxima over 16 convolutional
intervals or over the blocks of 16 frames, and they grow with longer runs.
The pattern searches cover only the patterns described in section 2.2, so the
true worst case can be higher. Two convolutional pipes of equal Nr start in
the same frame and run in step, so with single-cell subslices and K = 1 each
merge of one pipe meets a read of the same bank in the other. A full FIFO, the RTL's exact queue timing and M other than 1 and 4
were not studied.

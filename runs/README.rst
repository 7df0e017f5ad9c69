.. ===========================================================================
.. README.rst
.. Table of the implementation runs
.. ===========================================================================

===================
Implementation runs
===================

Each run that decided something is listed below, with its record where it
has one. Slack is in ns at the slow corner (setup) and the fast corner
(hold), from OpenROAD's placement estimate. A dash marks a figure that the
stage does not give.

.. table:: Runs

   ==== ========== ============ ================ ============ =========== ========= ===== ============= ============================
   run  commit     stage        WNS cell_clk     TNS          hold WNS    overflow  DRC   std area um2  record
   ==== ========== ============ ================ ============ =========== ========= ===== ============= ============================
   1    fcd0707    synthesis    -                -            -           -         -     367,164       synthesis_rows.rst
   2    fcd0707    global place -204.3           -3,192,222   +0.096      -         -     516,323       global_place_first.rst
   3    fcd0707    repair       -9.26            -2,609       -           -         -     -             synthesis_adders.rst
   4    5e271d5    synthesis    +1.42 (ideal)    -            -           -         -     366,619       synthesis_adders.rst
   5    5e271d5    global place -37.15           -53,477      +0.072      -         -     -             CI run, make test
   ==== ========== ============ ================ ============ =========== ========= ===== ============= ============================

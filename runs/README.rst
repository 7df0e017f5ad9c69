.. ===========================================================================
.. README.rst
.. Table of the implementation runs
.. ===========================================================================

===================
Implementation runs
===================

Each run that decided something is listed below, with its record where it
has one. Slack is in ns at the slow corner (setup) and the fast corner
(hold), from OpenROAD's placement estimate, or its global-routing estimate
at that stage. A dash marks a figure that the stage does not give or that
was not read. Area marked * is cells and macros together. "work tree" runs
were made from uncommitted scripts that a later commit replaced; their
records say what differed. Overflow marked ** was measured with the clock
nets left out of global routing. TNS marked *** is all path groups
together, the flow's scan_en and reset recovery paths included. Hold
marked **** is sign-off's worst, in shift mode (at ss in run 20, at tt in
run 40); func meets hold.
A trial on an earlier run's databases carries that run's number. Slack
marked † is the functional SDC as sign-off reads it (test controls at 0)
on the stage's estimate (the global routes where the stage has them),
read from the saved database by one script. Slack marked ‡ is the same,
with setup taken to register endpoints and hold between registers.

.. table:: Runs

   ==== ========== ============ ================ ============ =========== ========= ===== ============= ============================
   run  commit     stage        WNS cell_clk     TNS          hold WNS    overflow  DRC   std area um2  record
   ==== ========== ============ ================ ============ =========== ========= ===== ============= ============================
   1    fcd0707    synthesis    -                -            -           -         -     367,164       synthesis_rows.rst
   2    fcd0707    global place -204.3           -3,192,222   +0.096      -         -     516,323       global_place_first.rst
   3    fcd0707    repair       -9.26            -2,609       -           -         -     -             synthesis_adders.rst
   4    5e271d5    synthesis    +1.42 (ideal)    -            -           -         -     366,619       synthesis_adders.rst
   5    5e271d5    global place -37.15           -53,477      +0.072      -         -     -             CI run, make test
   6    57068f7    place        +0.056           0            +0.123      -         -     2,861,032*    place_repair.rst
   7    57068f7    clock tree   -0.182           -            +0.037      -         -     -             clock_tree_first.rst
   8    work tree  clock tree   -0.045           -            +0.051      -         -     -             clock_tree_first.rst
   9    work tree  clock tree   -1.073           -            +0.051      -         -     -             clock_tree_first.rst
   10   work tree  global route -                -            -           205,553   -     -             global_route_first.rst
   11   work tree  global route -32.49           -            -4.085      135,725   -     -             global_route_first.rst
   12   work tree  global route -                -            -           4,238     -     -             global_route_first.rst
   13   387fc2b    place        +0.036           0            +0.122      -         -     -             global_route_first.rst
   13   387fc2b    clock tree   +0.046           -            +0.054      -         -     -             clock_tree_first.rst
   13   387fc2b    global route -3.262           -            -0.848      6,516     -     -             global_route_first.rst
   14   7a2b8fc    detail route -                -            -           -         6,689 -             route_first.rst
   14   7a2b8fc    sign-off     -3.705           -2,807       -0.759      -         3,662 2,885,994*    route_first.rst
   15   work tree  global route +0.071 (place)   -            +0.134      136 **    -     -             channels.rst
   16   work tree  clock tree   -0.401 to -0.646 -            +0.05       -         -     -             clock_tree_second.rst
   17   6740891    place        +0.070           0            +0.134      -         -     2,851,518*    channels.rst
   17   6740891    clock tree   -0.646           -216.46 ***  +0.051      -         -     2,889,779*    clock_tree_second.rst
   17   5684c30    global route -2.380           -349.12 ***  -0.150      298       -     2,903,035*    route_second.rst
   18   9eca0b1    place        -0.051           -0.10        +0.123      -         -     2,863,392*    west_region.rst
   18   9eca0b1    clock tree   -0.079           -246.63 ***  +0.055      -         -     2,902,715*    west_region.rst
   18   9eca0b1    global route -8.138           -            -1.631      282       -     -             west_region.rst
   19   45153a2    global route -0.225           -211.44 ***  -0.010      91        -     2,912,662*    route_third.rst
   19   45153a2    detail route -                -            -           -         0     -             route_third.rst
   20   work tree  sign-off     -1.324           -767.5       -1.554 ****  -         0     2,912,662*    route_third.rst
   21   work tree  ECO trial    -0.218           -0.7         -            -         -     -             route_fourth.rst
   21   b7e9eec    global route -0.562           -            +0.002       82        -     2,931,642*    route_fourth.rst
   21   b7e9eec    detail route -                -            -            -         0     -             route_fourth.rst
   21   f45cc8c    ECO          -0.080           -0.1         -            -         -     -             route_fourth.rst
   21   675a312    sign-off     -1.742           -1,081       +0.007       -         0     -             route_fourth.rst
   21   1234af8    GRT trial    -1.400           -            -           -         -     -             rc_calibration.rst
   21   0a2cd2e    CTS trial    +0.050           -            +0.052      -         -     -             clock_tree_third.rst
   21   38c1ee6    GRT trial    -1.608           -            -           -         -     2,867,432*    capture_placement.rst
   21   3c1a65a    ECO trial    -                -            -           -         2,270 -             eco_converge.rst
   22   4bb939a    place        -1.925           -1,701.58    +0.122      -         -     2,880,982*    regions_fanout.rst
   22   4bb939a    global route stopped          -            -           -         -     -             release_first.rst
   22   7d27a5d    place trial  -0.141           -2.44        +0.123      -         -     2,893,584*    regions_fanout.rst
   23   9bd9339    clock tree   -0.202           -            +0.056      -         -     -             release_first.rst
   23   9bd9339    global route stopped          -            -           -         -     -             release_first.rst
   24   68acec2    clock tree   -0.202           -            +0.056      -         -     -             release_first.rst
   24   68acec2    global route -10.798          -            -0.067      2,797     -     -             release_first.rst
   25   c2849e3    place        -0.141           -2.44        +0.123      -         -     2,893,584*    release_first.rst
   25   c2849e3    clock tree   -0.042           -195.56 ***  +0.056      -         -     2,926,387*    release_first.rst
   25   c2849e3    global route -0.994           -191.06 ***  +0.047      6         -     2,955,445*    release_first.rst
   25   c2849e3    detail route -                -            -           -         0     -             release_first.rst
   26   b1a25e0    place        -0.141           -            +0.123      -         -     2,893,584*    clock_gate_clones.rst
   26   b1a25e0    clock tree   -0.042           -            +0.056      -         -     2,926,387*    clock_gate_clones.rst
   26   b1a25e0    global route -0.994           -            +0.047      6         -     2,955,445*    clock_gate_clones.rst
   26   b1a25e0    detail route -                -            -           -         0     -             clock_gate_clones.rst
   26a  work tree  CTS trial    -0.752           -            +0.050      -         -     -             clock_gate_clones.rst
   26b  work tree  place trial  -0.080           -            +0.123      -         -     2,893,895*    clock_gate_clones.rst
   26b  work tree  CTS trial    -0.021           -            +0.053      -         -     2,961,161*    clock_gate_clones.rst
   26c  work tree  CTS trial    +0.013           -            +0.063      -         -     -             clock_gate_clones.rst
   26d  work tree  CTS trial    -0.270           -            +0.057      -         -     -             clock_gate_clones.rst
   26d  work tree  GRT trial    -1.012           -            +0.009      11        -     -             clock_gate_clones.rst
   26e  ea6f476    CTS trial    +0.020           -            +0.059      -         -     -             clock_gate_clones.rst
   26f  9fb2f9b    ECO trial    -0.049 (repair)  -            -           -         9     -             eco_converge.rst
   26g  work tree  ECO trial    stopped          -            -           -         -     -             eco_converge.rst
   27   b430649    place        -0.080           -            +0.123      -         -     2,893,895*    clock_gate_clones.rst
   27   b430649    clock tree   +0.020           -            +0.059      -         -     2,962,295*    clock_gate_clones.rst
   27   b430649    global route -0.879           -            +0.051      18        -     2,989,442*    clock_gate_clones.rst
   27   b430649    detail route -                -            -           -         0     -             clock_gate_clones.rst
   27   b430649    sign-off     -1.517           -5.906       met         -         -     -             clock_gate_clones.rst
   27a  work tree  ECO trial    -0.435 (repair)  -0.9         -           -         -     -             eco_converge.rst
   27b  work tree  GRT trial    -0.47 †          -1.18 †      +0.052      4         -     -             global_route_setup.rst
   27c  work tree  GRT trial    -1.06 †          -3.11 †      +0.053      28        -     -             global_route_setup.rst
   27d  work tree  GRT trial    -0.08 †          -0.14 †      +0.059      8         -     -             global_route_setup.rst
   27e  work tree  CTS trial    +0.016           -            +0.076      -         -     -             clock_east.rst
   27e  work tree  GRT trial    -0.35 †          -1.10 †      +0.077      20        -     -             clock_east.rst
   27   b430649    GRT, again   -0.88 †          -3.74 †      +0.051      18        -     -             global_route_setup.rst
   27f  work tree  GRT trial    -0.66 †          -2.92 †      +0.052      4         -     -             global_route_setup.rst
   28   73d1dbb    detail route -                -            -           -         0     2,989,442*    eco_converge.rst
   28   73d1dbb    ECO          -0.435 (repair)  -0.9         -           -         0     2,992,264*    eco_converge.rst
   28   73d1dbb    sign-off     -1.974           -4.174       +0.030      -         0     -             eco_converge.rst
   28a  work tree  ECO trial    stopped          -            -           -         -     -             eco_converge.rst
   28b  work tree  ECO trial    -0.888 (repair)  -1.9         -           -         -     -             eco_converge.rst
   29   92ca3e1    place        -0.36            -            +0.122      -         -     2,889,930*    global_route_setup.rst
   29   92ca3e1    clock tree   -0.081           -            +0.049      -         -     2,960,076*    clock_east.rst
   29   92ca3e1    global route -0.81 †          -1.33 †      +0.062      5         -     2,986,147*    global_route_setup.rst
   29   92ca3e1    detail route -                -            -           -         0     -             global_route_setup.rst
   29   92ca3e1    ECO          +0.005 (repair)  0.0          +0.029      -         0     2,989,065*    global_route_setup.rst
   29   92ca3e1    sign-off     -0.142           -0.261       -0.008      -         0     -             global_route_setup.rst
   29a  work tree  CTS trial    -0.015           -            +0.049      -         -     2,960,287*    clock_east.rst
   29a  work tree  GRT trial    -0.396 †         -51.58 †     +0.059      -         -     -             clock_east.rst
   29b  work tree  ECO trial    stopped          -            -           -         348   -             eco_converge.rst
   29c  work tree  ECO trial    stopped          -            -           -         140   -             eco_converge.rst
   29d  work tree  ECO trial    -                -            -           -         0     -             eco_converge.rst
   30   f269bb3    global route -0.81            -            +0.062      5         -     2,986,147*    eco_converge.rst
   30   f269bb3    detail route -                -            -           -         0     -             eco_converge.rst
   30   f269bb3    ECO          +0.012 (repair)  -            +0.050      -         0     2,990,280*    eco_converge.rst
   30   f269bb3    sign-off     -0.129           -0.204       -0.008      -         0     -             eco_converge.rst
   31   069a3a6    place        -0.36            -            -0.228      -         -     -             port_hold.rst
   31   069a3a6    clock tree   -0.015           -            +0.051      -         -     2,961,138*    clock_east.rst
   31   069a3a6    global route -0.621 †         -126.64 †    +0.056      0         -     2,987,884*    clock_east.rst
   31   069a3a6    detail route -                -            -           -         0     2,987,884*    channel_mouth.rst
   31a  d117ec6    place trial  -0.22 †          -8.37 †      -0.228      -         -     2,884,205*    channel_mouth.rst
   31a  d117ec6    CTS trial    -0.07 †          -0.10 †      +0.050      -         -     2,954,349*    channel_mouth.rst
   31a  d117ec6    GRT trial    -0.04 †          -0.14 †      +0.035      0         -     2,970,205*    channel_mouth.rst
   32   00ec777    ECO          0.000 (repair)   -            +0.054      -         0     2,992,954*    eco_converge.rst
   32   00ec777    sign-off     -0.235           -0.502       +0.009      -         0     -             eco_converge.rst
   32a  work tree  ECO trial    stopped          -            -           -         -     -             eco_converge.rst
   33   d117ec6    place        -0.22 †          -8.37 †      -0.228      -         -     2,884,205*    channel_mouth.rst
   33   d117ec6    clock tree   -0.07 †          -0.10 †      +0.050      -         -     2,954,349*    channel_mouth.rst
   33   d117ec6    global route -0.04 †          -0.14 †      +0.035      0         -     2,970,205*    channel_mouth.rst
   33   d117ec6    detail route -0.082 (extr.)   -0.13        +0.004      -         0     2,970,205*    channel_mouth.rst
   33   d117ec6    ECO          +0.014 (repair)  -            +0.051      -         0     2,973,608*    eco_converge.rst
   33   d117ec6    sign-off     -0.029           -0.055       +0.031      -         0     -             channel_mouth.rst
   34   9bae4ea    ECO          +0.067 (repair)  -            +0.051      -         0     2,973,578*    eco_converge.rst
   34   9bae4ea    sign-off     -0.0185          -0.0185      +0.042      -         0     -             eco_converge.rst
   34b  work tree  ECO trial    -                -            -           -         0     2,973,593*    eco_converge.rst
   35   d9bd7e2    place        -0.05 †          -0.12 †      -0.227      -         -     2,882,335*    register_decode.rst
   35   d9bd7e2    clock tree   +0.02 †          0.00 †       +0.053      -         -     2,955,076*    register_decode.rst
   35   d9bd7e2    global route +0.08 †          0.00 †       +0.082      0         -     2,969,971*    register_decode.rst
   35   d9bd7e2    detail route -0.111 (extr.)   -            +0.035      -         10    2,969,971*    register_decode.rst
   36   da766bf    place        -0.33 †          -25.46 †     -0.229      -         -     2,879,367*    placement_density.rst
   36   da766bf    clock tree   -0.14 †          -0.35 †      +0.050      -         -     2,953,963*    placement_density.rst
   36   da766bf    global route +0.05 †          0.00 †       +0.053      0         -     2,970,218*    placement_density.rst
   36   da766bf    detail route -0.163 (extr.)   -            +0.016      -         0     2,970,218*    placement_density.rst
   36   da766bf    ECO          +0.101 (repair)  -            +0.050      -         4     -             placement_density.rst
   37   7ceb929    place        -0.33 †          -30.36 †     -0.229      -         -     2,880,825*    channel_mouth.rst
   37   7ceb929    clock tree   -0.06 †          -0.11 †      +0.050      -         -     2,955,538*    channel_mouth.rst
   37   7ceb929    global route -0.20 †          -0.38 †      +0.053      0         -     2,971,452*    channel_mouth.rst
   37   7ceb929    detail route -0.127 (extr.)   -0.25        +0.033      -         0     2,971,452*    channel_mouth.rst
   37   7ceb929    ECO          +0.103 (repair)  -            +0.054      -         -     -             channel_mouth.rst
   38   7ceb929    place        -0.33 †          -30.36 †     -0.229      -         -     2,880,825*    channel_mouth.rst
   38   7ceb929    clock tree   -0.06 †          -0.11 †      +0.050      -         -     2,955,538*    channel_mouth.rst
   38   7ceb929    global route -0.20 †          -0.38 †      +0.053      0         -     2,971,452*    channel_mouth.rst
   38   7ceb929    detail route -0.127 (extr.)   -0.25        +0.033      -         0     2,971,452*    channel_mouth.rst
   38   7ceb929    ECO          +0.103 (repair)  -            +0.054      -         0     -             channel_mouth.rst
   38   7ceb929    sign-off     -0.091           -0.091       -           -         0     -             channel_mouth.rst
   39   4459543    place        -0.10 †          -0.88 †      -           -         -     2,878,405*    merge_wait.rst
   39   4459543    global route stopped          -            -           -         -     -             merge_wait.rst
   40   141c019    place        +0.019 ‡         0.00 ‡       +0.168 ‡    -         -     2,882,140*    merge_wait.rst
   40   141c019    clock tree   +0.017 ‡         0.00 ‡       +0.053 ‡    -         -     2,943,395*    merge_wait.rst
   40   141c019    global route +0.182 ‡         0.00 ‡       +0.067 ‡    0         -     2,958,297*    merge_wait.rst
   40   141c019    detail route -0.025 (extr.)   -            +0.043      -         0     2,958,297*    merge_wait.rst
   40   141c019    ECO          +0.094 (repair)  -            +0.053      -         0     -             merge_wait.rst
   40   141c019    sign-off     +0.009           0.000        -0.004 **** -         0     -             merge_wait.rst
   41   6766fdd    clock tree   +0.017 ‡         0.00 ‡       +0.062 ‡    -         -     2,943,309*    merge_wait.rst
   41   6766fdd    global route +0.060 ‡         0.00 ‡       +0.068 ‡    0         -     2,958,253*    merge_wait.rst
   41   6766fdd    detail route -0.056 (extr.)   -            -0.010      -         0     2,958,253*    merge_wait.rst
   41   6766fdd    ECO          +0.081 (repair)  -            +0.053      -         0     2,961,384*    merge_wait.rst
   41   6766fdd    sign-off     +0.055           0.000        +0.002      -         0     -             merge_wait.rst
   ==== ========== ============ ================ ============ =========== ========= ===== ============= ============================

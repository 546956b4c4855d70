synth_03: the frozen block's size by unit
=========================================

The specification still gave the size of commit 0ad212f, before the load enables, the halved accumulators and the
scheduler's registered picks. This run synthesized the frozen RTL (45d30be, unchanged at commit 7dcb52a) twice with
three threads: ``make synth``, the flow's flat build, and ``make unit-cells`` (commit f8d7138), the same libraries and
cell choices with every module kept and optimised across the borders, which ``flow/unit_cells.py`` sums by unit.

.. code-block:: text

   flat          cells 120447   registers 28016   area 34106.644
   modules kept  cells 123298   registers 28016   area 34236.843

The flat netlist is byte for byte the ``synth.v`` of the build that signoff_06 judged. It holds 120,447 instances, 21 of
them SRAMs, and sign-off's figure ``synth_cells = 120,426`` counts the other 120,426, so the two figures agree. The
kept build has 2,851 more cells (2.4%) and the same registers, so its table shows how the block divides between units,
and the flat count remains the block's size.

Standard cells of each unit in the kept build (area by Liberty, SRAMs counted apart):

=================================  ======  =======  =========  ==========  =====
Unit                               Plan    Cells    Registers  Area (um2)  SRAMs
=================================  ======  =======  =========  ==========  =====
pixel input                         1,500    1,687        715         268
patch scheduler                     5,000   37,443      6,195       4,304
matcher lane 0                      2,500    2,791      1,147         500
matcher lane 1                      2,500    2,829      1,147         501
matcher lane 2                      2,500    2,849      1,147         502
matcher lane 3                      2,500    2,831      1,147         501
template store                      1,500    1,718        826         317      8
template capture 0                  1,000    1,860        678         291
template capture 1                  1,000    1,861        678         291
sums unit                           4,000   12,214      3,350       1,681      2
command decode                                 682        177          97
vision registers                               604        105          68
vision core, between units                   1,893          1         140
filter sequencer, tables, engine    4,000   10,064      2,021       1,211
filter datapath and register file            7,965      1,435         995
FMA lane 0                          4,000    4,811        587         552
FMA lane 1                          4,000    4,771        587         549
reciprocal                          2,000    4,181        553         535
covariance store                    1,500      857         68          90      8
state store and pose history          800    1,468        434         207      3
IMU receiver, pose transmitter      1,500    1,982        903         341
filter registers                             2,974        960         450
filter core, between units                   3,496         20         262
crossings                           3,500    8,604      3,003       1,327
ring node                           2,000      366        114          53
OCCs and rclk test mux                300       75         18          10
top level, between units                       401          0          24
Total                              47,600  123,277     28,016      16,067     21
=================================  ======  =======  =========  ==========  =====

The scheduler, the filter's sequencer, datapath and registers, the sums unit and the crossings hold 79,264 of the
cells against a plan of 16,500. Register names in the flat netlist show where their flops go: the scheduler keeps its
slot headers as bit planes (1,408 column, 1,280 top-row, 256 frame and 256 camera flops, and 1,024 window flops), the
measurement FIFO holds 2,048 flops of entries and 256 of head register, the sums unit's two completion queues hold
712 flops of entries, and the filter's register file 1,024.

Against the block's synthesis history (records synth_01 and place_06):

=================================================  =========  =========
Commit                                             Cells      Registers
=================================================  =========  =========
51adb2e onwards, first whole synthesis (synth_01)     97,044     24,394
0ad212f, pipelined FMA and filter (place_05)         105,045     26,211
25c89d1, enables, halves, registered picks           120,447     28,016
45d30be, frozen (this run)                           120,447     28,016
=================================================  =========  =========

Not done here: the kept build was not placed or timed, and its per-unit split carries the 2.4% by which it differs from
the flat build.

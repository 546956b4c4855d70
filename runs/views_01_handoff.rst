views_01: the hand-off views of the signoff_06 layout
=====================================================

``make views THREADS=3`` and ``make views-check`` ran on the layout that whole run signoff_06 judged (commit a66958b,
final DEF byte for byte that of build ck02), with the view scripts of commit 82a5fd5. The abstract was written again
with the pin clearance of commit 03f2050 (below), and ``make views-check`` gave the same figures on it. The routed
database was taken from that run's build folder, so no flow stage was run again. The GDS and the SPEF are that build's
own, because the finishing stage's script and the stream script are unchanged since before it. The folder's copies
were given a later date, so that make did not extract or stream them again.

The first models had no insertion at all: each clock pin's ``max_clock_tree_path`` was 0 ps, and the pixel setup
arcs were 314 ps larger than those of a model written from ``constraints/func.sdc``. The block's constraints never
propagate a clock themselves. The sign-off helper that places the port budgets does it once the trees are built, and
the first hand-off constraints had replaced that helper with plain ``-reference_pin`` delays. The hand-off
constraints now propagate every clock ahead of the first port budget. After that the models give 358 ps on ``pclk``
and 354 ps on ``fclk`` at SS in ``func`` at an ideal edge, and 364 ps and 360 ps at the edge of about 21 ps that the
specification's BUFx4 driver gives at the check's top.

The layout tool's own abstract was tried first. It blocked the bounding box on every layer, the notch included, and
gave the whole M9 lines as supply pins, so the abstract is written from the database instead. Its obstructions cover
the L on M1 to M7 (66,227 um2, less a clearance around each pin) and nothing in the notch, and 23,783 um2 on M8 and
12,664 um2 on M9 over the mesh lines. VDD and VSS have 40 feed points each.

The abstract was then tried in OpenROAD in a top of 330 um square, the block placed at (23.04, 23.04) um, the top's
ports placed by ``place_pins`` on M4 to M7, and ``global_route -allow_congestion`` and ``detailed_route`` on M2 to M7.
With one track of clearance around each pin, pin access stopped at once: ``[ERROR DRT-0073] No access point for
u_block/fclk``. The obstruction is wider than the kit's wide-metal width, so the router keeps 72 nm from it, and one
track left only 48 nm beside the pin. With a track and the wide-metal spacing (0.12 um on M4 and M5, 0.136 um on M6
and M7), pin access completed for all 485 pins and the router ended its third iteration with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 0.

No segment of the 483 routed nets lay more than 0.5 um inside the L. The same top with the block at (23, 23), off
the tracks' common pitch, routed the same way. The layout tool's own abstract failed pin access at ``pclk``, whose
pin faces the notch that it obstructs. The global route overflowed by 198 (160 on M6), which we put down to the
trial top's narrow ring beside the block's left edge and its 390 pins. The detailed route resolved it. The trial's
script was not committed.

The models' area is the L's, 66,227 um2, and their leakage the whole block's at the model's corner: 3.64 mW at SS,
2.84 mW at TT and 2.79 mW at FF. A power report in a session set up as the SS models' put 2.71 mW of the 3.64 mW in
the SRAMs' typical views.

Times
-----

Each view was made by its own make call, one after the other, on three threads, with other jobs on the machine.

=======================================  ===================================  ==============
Part                                     Time                                 Peak memory
=======================================  ===================================  ==============
GDS (copy)                               4 s
Abstract and both netlists               8 s                                  1.1 GB
SPEF, three copies                       12 s
Constraints of func, shift and capture   52 s, 83 s and 72 s                  2.8 to 3.3 GB
Nine timing models                       25 to 31 s each, 246 s in all        1.4 to 1.8 GB
All of ``make views``                    479 s
``make views-check``, nine sessions      11 s
``make views-check-bad``                 5 s
=======================================  ===================================  ==============

Port timing of the views
------------------------

Every interface met its budget in every mode at every corner, and every budgeted port had its setup and hold arcs.
The worst margin of each check:

.. code-block:: text

   CHECK views_func_SS PASS worst setup margin +11.6 ps, worst hold margin +93.4 ps
   CHECK views_func_TT PASS worst setup margin +166.6 ps, worst hold margin +56.6 ps
   CHECK views_func_FF PASS worst setup margin +254.9 ps, worst hold margin +37.0 ps
   CHECK views_shift_SS PASS worst setup margin +4643.6 ps, worst hold margin +57.3 ps
   CHECK views_shift_TT PASS worst setup margin +4835.6 ps, worst hold margin +25.1 ps
   CHECK views_shift_FF PASS worst setup margin +4931.7 ps, worst hold margin +7.7 ps
   CHECK views_capture_SS PASS worst setup margin +11.6 ps, worst hold margin +55.5 ps
   CHECK views_capture_TT PASS worst setup margin +166.6 ps, worst hold margin +29.9 ps
   CHECK views_capture_FF PASS worst setup margin +254.9 ps, worst hold margin +16.6 ps

The smallest setup margin is ``pose_ready`` at SS, +11.6 ps, where sign-off read +20.4 ps for the same port
(signoff_06, func at SS). The check counts the budget from the model's largest insertion, 360 ps, or 378 ps with the
late 5% on top, and sign-off from its reference register's late arrival, 371 ps. The smallest hold margin is
``ring_out_data[15]`` in shift at FF, +7.7 ps. In shift, ``sclk`` reaches every domain, so its largest insertion
(284 ps at FF) lies well above that of the ring's own registers (101 ps for ``rclk`` at FF in func), and output hold
is read pessimistically there.

The bad case took both timing groups of ``pix_valid`` out of the ``func`` model at SS:

.. code-block:: text

   MISS func SS pixel: 2 arcs against pclk missing: pix_valid (setup), pix_valid (hold)
   CHECK views_func_SS FAIL pixel: 2 arcs missing

Constraints read back
---------------------

Each mode's hand-off constraints and the block's own were read on the same layout at SS, with the flow's SPEF, by the
layout tool and by OpenROAD (from the final DEF). Hold was the same with both constraints in every case.

============  ================  ============================  ============================
Mode          Timer             Setup, block's constraints    Setup, hand-off constraints
============  ================  ============================  ============================
func          layout tool       +21.5 ps                      +22.2 ps
shift         layout tool       +263.4 ps                     +263.4 ps
capture       layout tool       +21.5 ps                      +22.2 ps
shift         OpenROAD          +323.6 ps                     +323.6 ps
capture       OpenROAD          +20.9 ps                      +20.5 ps
============  ================  ============================  ============================

The differences of under a picosecond come from the port budgets' reference register, which the hand-off
constraints choose over all three corners and the block's at the one corner loaded. Why the two timers read shift
setup 60 ps apart was not looked into.

Not run
-------

- No SoC floorplan used the abstract beyond the trial top above, and no SoC power grid was joined to its supply pins.
- The netlists were not simulated, and no LVS used the netlist with supplies.
- The models were not compared with flat timing of the block inside a top.
- In func, OpenROAD's timer leaves the registers behind each clock controller's pulse gate untimed, so the hand-off
  constraints of func were read there (+597.1 ps setup, +55.0 ps hold) but not compared with the block's.

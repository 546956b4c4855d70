==================
Lobelia-VIO status
==================

The block is routed on its L-shaped floorplan, repaired by ECO in every mode and streamed to GDS, but it is not
signed off. The present layout, eco_06 (the whole flow on the files of commit 7a723de, record eco_06), had its whole
sign-off in signoff_22, which ended SIGNOFF OPEN: every check passed but slack (the ``scan_en`` bound in shift) and
the mutant check, which stay open. The README's table gives the figures
against the specification's targets, and the facts behind them are kept here with their runs. Every run that
decided something has a record in ``runs/`` whose title begins with the run's name, and ``runs/runs.csv`` holds the
table of runs.

Runs behind the figures
=======================

eco_06 differs from eco_05 in the capture engines, which return to idle while the filter is in reset, and in the
flow, which repairs slew and load on the nets that case analysis holds constant with it lifted, aims the ECO's slew
at 260 ps, clears router markers at a cell's own metal, and aims the ``scan_en`` bound at 150 ps on chip in the
shift session (record eco_06). eco_05 differed from eco_04 in the microcode ROM alone: each prediction round starts
after the last view given a capture. Its whole run signoff_21 failed electrical on ``test_mode``'s net (0.71 ns at
SS) and two hold buffers, which eco_06 mends. eco_04 differed from eco_03 in one RTL rule and in the clock stage. A
capture that an engine takes while its camera's enable bit is low completes at once with zero moments, and the
microcode lets a view whose capture came back empty wait three rounds. The clock stage gives an SRAM whose nearest
free leaf is over 20 um away a leaf buffer of its own, and builds leaves of 40 sinks. The finishing stage fails a
layout with a register clock pin over 58 ps at TT (record cts_07). The figures below are signoff_22's (record
signoff_22) unless they name another run.

signoff_18 is the whole ``signoff run`` of the layout that ``make`` builds at commit 28511ab (run eco_03, final DEF
md5 a6aca76bfa77d907aa2eaf1ebf2987e8), made by ``make signoff`` on that commit's build, and its figures are recorded
in ``runs/signoff.csv``. Its RTL differs from release 1.0's in the camera enable mask, the scheduler's scan, the
matcher lanes' row hand-off, the skip count and the idle bit, and its constraints time ``scan_en`` on ``sclk`` in
shift (README, section Layout and releases). The flow is release 1.0's. The figures of release 1.0 come from
signoff_17, the whole run of the layout of commit 6e1f154, whose flow is that of signoff_15 (the
layout of commit 1189b76) with one change in the ECO: in shift the scan outputs are repaired for hold against the
``sclk`` tree's latest sink (commit 88d7328, run views_05), which adds one hold buffer on ``scan_out[0]``'s path and
lets the views' own check pass in all nine mode and corner pairs (views_06). Every sign-off figure equals
signoff_15's to the digits recorded, but for the placed cells (148,629 against 148,628) and the wire length
(1,232,752 against 1,232,749 um). signoff_15's flow differed
from that of signoff_14 (the layout of commit 1264759) in the clock stage and the ECO: the template channels' leaf
buffers join their channel's placement region, each leaf takes one SRAM clock pin at most, and the ECO makes rounds
for any gain (runs cts_05 and cts_06). signoff_14 had failed the clock slew at TT (71.0 ps against 60 ps at 53
pins); signoff_15 and signoff_17 read 45.7 ps with no pin over, and pclk skew fell from 75 to 43 ps.

RTL freeze
==========

The RTL is frozen at commit 45d30be, whose last change (the matcher lane's queue entries as registers) the whole
sign-off's rtl check called for. At freeze, synthesis at SS gives 120,447 cells, 28,016 of them registers and 21 of
them SRAMs (run synth_03, whose table by unit is in the specification, section Size and lanes). By their LEF
outlines the standard cells take 15,936 um2 and the 21 SRAMs 18,582 um2. At the starting utilization of 53% these
need an L-shaped core of 65,128 um2. The floorplan rounds this up to whole rows and sites: a core box of 281.88 x
281.88 um (die 284.04 x 284.04 um) less the aggregator's notch of 113.40 x 127.44 um at the upper right, 65,005 um2
of core in all (53.6% at the floorplan, ``make check-utilization``). After freeze an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

Closed
======

- Every unit is at full size with all 21 SRAMs, and LANES = 4 was set from the first whole synthesis (record
  synth_01).
- All twelve bench runs pass on the RTL and, from four starts each, on the synthesized and the final netlist in
  gatesim (signoff_22), and in Verilator and in CI at commit 7a723de (run ci_05). signoff_22's coverage check passed
  (98.0% of lines and 96.7% of branches in signoff_21). The vision core's own bench passes at every ``LANES`` from 4
  to 8 (``make vision-test-lanes``, in CI). The ``ring`` run's test-mode part asks only what a scan-inserted block can do.
- An ``fclk`` reset returns both capture engines to idle. ``reset_fclk`` starts with such a reset while one engine is
  inside its window and the other waits for its frame: neither capture returns, and two captures queued after the
  release complete in the frame they name. On the RTL before commit 659233c the run failed with both stale
  captures read back and one of the new ones four frames late (run bench_04).
- On sign-off's extraction, setup and hold are met in func and capture at SS, TT and FF (func setup +32.4 ps at SS,
  hold +21.2 ps at FF, capture hold +20.2 ps at FF), and in shift at every end but ``scan_en``'s two synchronizers
  below (hold +14.3 ps at FF). Slew, loads and fanout are met in every mode and corner, the worst slew 0.258 ns at SS
  (``rebuffer27429``), and corners and parasitics pass (signoff_22).
- Clock slew at TT reads 50.5 ps at worst, at an SRAM's clock pin, and 45.4 ps at a flop, with no clock pin over
  60 ps (signoff_22). Clock insertion (pclk 364 ps, fclk 361 ps) and skew (pclk 60 ps, fclk 34 ps at SS, 42 ps and
  34 ps at FF) are within their limits (own checks on signoff_22's extraction).
- With a camera disabled, its captures complete at once with zero moments, its views wait three rounds, and each
  prediction round starts after the last view given a capture, so a landmark that only another camera sees is
  captured and measured however many views the disabled camera has (``masked_tracking`` with two such views and
  ``masked_crowd`` with eight, played in the ``late_prediction`` and ``reset_rclk`` runs).
- Static IR drop is 1.71% on VDD and 1.85% on VSS against 3% (signoff_22), on the grid of record grid_02.
- DRC finds no marker of a rule beyond a stock block's in the windows that the drc check judged (signoff_22), nor did
  signoff_06 and two other draws on its layout (signoff_07 and signoff_08). Runs of the kit's deck over the whole die,
  outside the flow, are recorded with runs deck_01 to deck_07 (record signoff_07).
- The routed netlist equals the synthesized one (equiv) and the RTL (rtl). Size, structure, design, crossings,
  placement, grid, power, ir, lvs, macros, electrical and gatesim pass (signoff_22).
- Each macro faces its own logic, and each template column's bank registers stay in the channel that its pins face.
  The placed-design check (``make check-placed``, in CI) reports either fault, and is seen to fail on a mirrored
  pose history (``make check-placed-bad``) and on signoff_06's placement (place_09).
- The views' own check passes in all nine mode and corner pairs, and fails on a model without a port's arcs
  (views_10, of eco_06).
- The project's checks on the routed layout (signoff_22) all passed: SLVT share 10.9%, utilization 53.7%, clock
  insertion and skew, the scan shift cycle model and the netlist shift simulation through all 16 chains (1,766 to
  1,767 flops, 28,266 scan flops), the OCC simulation and the four-state reset simulation of the routed netlist.
  ``make checks-bad`` was not run again on this layout.

Open
====

- ``scan_en`` in shift is timed on ``sclk`` with the tester's 0 to 4.5 ns at every scan-enable and clock-gate test
  pin, and met there. Its path into each clock controller's synchronizer keeps the crossing bound of 1.0 ns, which
  counts the window from the ``sclk`` edge and misses by 4.20 ns at SS, 4.03 ns at TT and 3.94 ns at FF (signoff_22,
  the only shift ends that miss, 2 of 87,093; 4.21, 4.03 and 3.93 ns in signoff_21). On eco_06 the gate that
  synthesis shares between the two synchronizers sits beside the ``fclk`` controller, so the ``pclk`` controller's
  path crosses the die twice. The ECO's shift session aims the path at 150 ps on chip, which shortened it by 20 ps on
  the flow's extraction, and a copy of the gate for each controller, with or without its own inverter, did not
  shorten it (record eco_06). A false path instead failed the early sign-off's constrained check,
  and a bound of 5.5 ns would break the limit on ``set_max_delay`` (record eco_02). It stands in
  ``signoff/pending`` as ``lobelia_vio:slack:setup/shift/*``.
- The mutant check's all-modules draw catches 25 of 30 where 26 are needed, and the control draw 15 of 20, its bar
  (signoff_22, with the same survivors as signoff_21). The draw follows the RTL. Survivor 2 of signoff_18 and
  signoff_20 (slot 15's bit at column 4, where
  the scheduler's look-ahead loads a window's first column) is caught by scenario ``window_columns`` in the
  ``lane_overflow`` run. The five survivors, 1, 12, 17, 28 and 30, were traced through the RTL and the microcode ROM,
  by reasoning and not by proof, as unobservable under the interface. The row ``lobelia_vio:mutants:all`` of
  ``signoff/pending`` names each.

Known weaknesses
================

These were found by reading the layout, the reports and the RTL, not by a check.

- At ``LANES`` 8 a matcher lane's row stays in its output register for 8 cycles, and the completion queue's round
  robin takes up to 8 to serve all eight lanes, so the hand-off has no cycle to spare. This holds while the queue is
  not full, by reasoning. The vision core's bench covers eight lanes ending a row together.
- The scheduler works out a cycle ahead which columns of a window hold hits. That is exact only while no forward or
  prediction lands on a waiting slot, and both block the next take. A comparison in simulation over every take of the
  vision core's bench and cases at ``LANES`` 4 to 8 found no mismatch, but it is not kept in the tree.
- A frame that starts disabled sends no frame start, so the filter's frame number for a disabled camera goes stale
  and its predictions can wait up to four frames. Its captures complete at once. The disabled-camera scenarios are
  short analogues of full-size cases (``masked_tracking`` with 16-row frames and six IMU words, ``masked_crowd`` with
  24-row frames and eight IMU words), and a run with 48-row frames was not made. A variant of ``masked_crowd`` with
  18-row frames, tried while placing it in the bench, diverged: the RTL measured nothing where the model measured
  view 33 (space 1 0x05 read 0 against 1). Its cause was not traced, and no test holds that variant.
- The bench's ``fclk`` reset check takes one engine inside its window (at row 8 of rows 4 to 13) and one waiting for
  its frame. A reset while an engine fills a window outside the image, flushes or offers its capture complete is not
  played, and the capture engine's own bench ties the filter's reset flag low.
- Seven patches to a column in groups 9 to 11 columns apart, a case said
  to lose patches at ``LANES`` 8 before the scan was mended, lost none in any layout of it tried on the unmended RTL,
  so no test holds it.

- Capture's reset paths into the functional logic (a 1.0 ns bound from ``frst_n`` through the reset bypass) start
  short after routing (137 ps on the layout of cts_05), and only the ECO's capture session repairs them. The ECO now
  makes rounds for any gain, which repaired them on this layout; an ECO that makes no round leaves them, as commit
  4b5f0ed's did.
- The worst shift hold end is +13.0 ps at FF on sign-off's extraction, 2 ps under the ECO's hold aim of 15 ps on the
  flow's, between template channel registers whose capture clock is 45 to 51 ps late (paths_03 and paths_04).
- The placed-design check holds a macro to a channel in front of its pins, but not to pins facing its own logic:
  template bank 0 flipped to face east still passes, because a channel lies on that side too.
- The IR check charges each SRAM its Liberty power at the workload plus the specification's estimate, where the
  specification names the estimate alone. The grid meets the limit either way.

The survivors of the review draw (run mutants_05, record mutants_04) show this weakness of the bench: the ``pclk``
controller's capture pulses cannot be seen at the pins on the RTL, only by the OCC netlist simulation of the real
controller (all 17, control 100). Its other survivors change no output that the interface lets a test see: a bit of
the reciprocal's Newton step that no kept bit depends on (all 14), a ``scan_out`` gate that the RTL ties low (all
28), a template row written a few cycles later (control 103) and the longest-update count between an update's stop
and the next start (control 106). The gaps that its earlier survivors showed are closed within the twelve runs:
``tracking`` and ``late_prediction`` stream the cameras out of step, ``tracking`` depends on the near-zero skip and
on a landmark outside the image, and ``lane_overflow`` has two patch rows in one column.

Estimates and what was not judged
=================================

Every SRAM has a typical timing view only, derated by 10% in every corner, and an assumed power (1.0 mW each, 1.8
mW for the 256x128), which sign-off adds to its Liberty power at the workload's activity. All timing through an
SRAM, the power and every IR-drop figure are therefore estimates. Sign-off's DRC judged 169 of the die's
841 windows in signoff_22. The integration notes, section Open items, list the rest of what the views rest on.

CI resources
============

``make ci`` runs the sign-off function checks beside the flow steps, on eight cores each. A clean clone of commit
a817284 took 22 minutes on 15 cores and peaked at 26.5 GB resident, and ``.ci/run`` on a clean clone of commit
1264759 with an empty HOME passed its nine steps in 25 minutes 21 seconds, on one of commit c72773a in 25 minutes 3
seconds, on one of commit 6e1f154 (release 1.0's inputs, before signoff_17 in the same clone) in 21 minutes 3
seconds, and on one of commit ab420de (release 1.0) in 22 minutes 19 seconds, with nothing else running. The
sign-off function checks, which run beside the flow steps, set the time (1,503 s in the run of commit c72773a, 1,339 s
in that of ab420de). On the present layout's inputs, ``.ci/run`` on a fresh clone of commit 5e8c27b with an empty HOME
passed its ten steps in 2,903 s (48 minutes, run ci_02) with nothing else running; the function checks took 2,902 s
of it, their bench runs 164 s in all. On a fresh clone of commit f349826, which adds two checks to the bench, it
passed in 2,179 s (36 minutes, run ci_03), again alone, with the function checks setting the time and the bench runs
166 s in all, and on one of commit 585f634 (records and documents since) in 1,984 s (run ci_04). On a fresh clone of
commit 7a723de, which adds the ``fclk`` reset check to ``reset_fclk`` and has the flow of eco_06, it passed in
2,020 s (run ci_05), alone, with the bench runs 124 s in all. Under memory limits of 24 and 26 GB the mutant
check's equivalence step was killed, which its notes show, so CI needs 32 GB.

Pictures
========

``doc/layout.png`` and ``doc/layout_units.png`` are generated from the routed DEF of the present layout (eco_06)
by ``make layout-picture`` and ``make units-picture`` (``flow/image.tcl``), and
``doc/congestion.png`` from its routing stage by ``make congestion-picture`` (route_04; redrawn for eco_06). The first shows the placement density (legend in
the notch, 4 um bins) with every SRAM outlined in cyan and no routing. The second colours the instances of each unit
by name. After flat synthesis only registers and a few named cells keep their hierarchical names, so it shows where
each unit's registers sit. The combinational cells, the ring nodes, the clock controllers and the reset
synchronizers are left out of it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Colour
     - Instances
   * - green
     - filter datapath (``u_filter.u_datapath``): the FMA lanes and the reciprocal
   * - yellow
     - the rest of the filter: engine, sequencer, tables, registers, IMU receiver, pose transmitter
   * - cyan
     - patch scheduler (``u_vision.u_scheduler``)
   * - magenta
     - the four matcher lanes (``u_vision.g_lane``)
   * - red
     - patch predictions and sums (``u_vision.u_sums``)
   * - dark green
     - template capture and template store
   * - dark purple
     - the rest of the vision path: pixel input, command decode, registers
   * - blue
     - crossings: measurement and command FIFOs, bridges and synchronizers

.. image:: layout_units.png
   :width: 600
   :alt: Routed layout of Lobelia-VIO with the registers of each unit coloured

Repository
==========

``rtl/`` holds the SystemVerilog, one module per file (``rtl/macros`` holds simulation models of the kit's SRAMs
and cells), and ``tb/`` the top-level testbench. ``model/`` has the C++ reference model and the filter's microcode
generator, and ``tests/`` the unit benches, generated cases and the project's own checks. ``constraints/`` holds the
SDC of each mode, ``flow/`` the layout scripts, and ``signoff/`` the sign-off configuration and the specification's
limits. ``runs/`` keeps the table of runs and a record of each run that decided something, and ``doc/`` the
specification, interface, integration notes, design review and this page. ``tools/`` holds everything that names the
team's tools.

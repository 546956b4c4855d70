==================
Lobelia-VIO status
==================

The block is routed on its L-shaped floorplan, repaired by ECO in every mode and streamed to GDS, but it is not
signed off. The present layout, eco_04 (the flow on the committed files of commit fc068e6, record cts_07), has had
partial runs only: signoff_19 (clocks, slack and electrical) and signoff_20 (lock, design, bench, coverage and
mutants). The last whole run, signoff_18 of the previous layout eco_03 (commit 28511ab), reported SIGNOFF FAIL on one
check, clock slew at TT (60.4 ps at two register clock pins against 60 ps), which eco_04 mends. The README's table
gives the figures
against the specification's targets, and the facts behind them are kept here with their runs. Every run that
decided something has a record in ``runs/`` whose title begins with the run's name, and ``runs/runs.csv`` holds the
table of runs.

Runs behind the figures
=======================

eco_04 differs from eco_03 in one RTL rule and in the clock stage. A capture that an engine takes while its
camera's enable bit is low completes at once with zero moments, and the microcode lets a view whose capture came
back empty wait three rounds. The clock stage gives an SRAM whose nearest free leaf is over 20 um away a leaf buffer
of its own, and builds leaves of 40 sinks. The finishing stage fails a layout with a register clock pin over 58 ps
at TT (record cts_07). Its figures so far come from signoff_19 and signoff_20 and from the project's insertion and
skew checks on signoff_19's extraction. Every other figure below is signoff_18's, of eco_03, and waits for the whole
run of eco_04.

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
- All twelve bench runs pass on the RTL and, in gatesim, on the synthesized and final netlists from four starts
  each (24 of 24, signoff_18). signoff_18's coverage check passed. The vision core's own bench passes at every
  ``LANES`` from 4 to 8 (``make vision-test-lanes``, in CI). The ``ring`` run's test-mode part asks only what a
  scan-inserted block can do.
- On sign-off's extraction, setup and hold are met in func and capture at SS, TT and FF (func setup +30.3 ps at SS,
  hold +20.6 ps at FF), and in shift at every end but ``scan_en``'s two synchronizers below (hold +11.5 ps at FF).
  Slew and load limits are met (electrical, 19 of 19), and corners and parasitics pass (signoff_18).
- Clock insertion (pclk 370 ps, fclk 344 ps) and skew (pclk 53 ps, fclk 22 ps at SS, 41 ps and 22 ps at FF) of
  eco_04 are within their limits (own checks on signoff_19's extraction). pclk's insertion is 5 ps inside the top of
  its window.
- With a camera disabled, its captures complete at once with zero moments, its views wait three rounds, and each
  prediction round starts after the last view given a capture, so a landmark that only another camera sees is
  captured and measured however many views the disabled camera has (``masked_tracking`` with two such views and
  ``masked_crowd`` with eight, played in the ``late_prediction`` and ``reset_rclk`` runs).
- Static IR drop is 1.71% on VDD and 1.84% on VSS against 3% (signoff_18), on the grid of record grid_02.
- DRC finds no marker of a rule beyond a stock block's in the windows that the drc check judged (signoff_18), nor did
  signoff_06 and two other draws on its layout (signoff_07 and signoff_08). Runs of the kit's deck over the whole die,
  outside the flow, are recorded with runs deck_01 to deck_07 (record signoff_07).
- The routed netlist equals the synthesized one (equiv) and the RTL (rtl). Size, structure, design, crossings,
  placement, grid, power, ir, lvs, gatesim and macros pass (signoff_18).
- Each macro faces its own logic, and each template column's bank registers stay in the channel that its pins face.
  The placed-design check (``make check-placed``, in CI) reports either fault, and is seen to fail on a mirrored
  pose history (``make check-placed-bad``) and on signoff_06's placement (place_09).
- The views' own check passes in all nine mode and corner pairs, and fails on a model without a port's arcs
  (views_07).
- The project's checks on the routed layout (signoff_18) all passed: SLVT share 11.9%, utilization 53.7%, clock
  insertion and skew, the scan shift cycle model and the netlist shift simulation through all 16 chains (1,766 to
  1,767 flops), the OCC simulation and the four-state reset simulation of the routed netlist. ``make checks-bad``
  was not run again on this layout.

Open
====

- Clock slew at TT read 60.4 ps at 2 of 28,382 register clock pins against the kit's 60 ps in signoff_18, on a leaf
  whose driver stood 57 um from the covariance SRAM hung on it. eco_04 gives such SRAMs a leaf buffer of their own
  and reads 46.0 ps at worst on the flow's extraction, and the finishing stage fails any pin over 58 ps (record
  cts_07). Sign-off's clock check on eco_04 (signoff_19) had not ended when these figures were written, so the row
  ``lobelia_vio:clocks:slew/*`` stays in ``signoff/pending`` until a run reads it.
- ``scan_en`` in shift is timed on ``sclk`` with the tester's 0 to 4.5 ns at every scan-enable and clock-gate test
  pin, and met there. Its path into each clock controller's synchronizer keeps the crossing bound of 1.0 ns, which
  counts the window from the ``sclk`` edge and misses by 4.42 ns at SS, 4.19 ns at TT and 4.07 ns at FF (signoff_18,
  the only shift ends that miss, 2 of 87,095). A false path instead failed the early sign-off's constrained check,
  and a bound of 5.5 ns would break the limit on ``set_max_delay`` (record eco_02). It stands in
  ``signoff/pending`` as ``lobelia_vio:slack:setup/shift/*``.
- The mutant check's all-modules draw catches 24 of 30 where 26 are needed, and the control draw 14 of 20, its bar
  (signoff_20, the same draw and survivors as signoff_18). The draw follows the RTL, so it differs from release
  1.0's (25 of 30 in signoff_06, signoff_15 and signoff_17). Five survivors were traced through the RTL and the
  microcode ROM, by reasoning and not by proof, as unobservable under the interface. The sixth, mutant 2, inverts
  slot 15's bit at column 4 where the scheduler's look-ahead loads a window's first column. Scenario
  ``window_columns``, played in the ``lane_overflow`` run and in the vision core's own bench, has caught it since
  signoff_20: sign-off's mutated model from that run, with mutant 2 chosen, fails ``lane_overflow``. No mutant check
  has run since, and with mutant 2 caught the draw would read 25 of 30, still one short. The row
  ``lobelia_vio:mutants:all`` of ``signoff/pending`` names each survivor.
- No whole sign-off of eco_04 has run. It takes about four and a half hours on this machine (signoff_18).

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
  24-row frames and eight IMU words), and a run with 48-row frames was not made.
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
841 windows in signoff_18. The integration notes, section Open items, list the rest of what the views rest on.

CI resources
============

``make ci`` runs the sign-off function checks beside the flow steps, on eight cores each. A clean clone of commit
a817284 took 22 minutes on 15 cores and peaked at 26.5 GB resident, and ``.ci/run`` on a clean clone of commit
1264759 with an empty HOME passed its nine steps in 25 minutes 21 seconds, on one of commit c72773a in 25 minutes 3
seconds, on one of commit 6e1f154 (release 1.0's inputs, before signoff_17 in the same clone) in 21 minutes 3
seconds, and on one of commit ab420de (release 1.0) in 22 minutes 19 seconds, with nothing else running. The
sign-off function checks, which run beside the flow steps, set the time (1,503 s in the run of commit c72773a, 1,339 s
in that of ab420de). ``.ci/run`` was not run on the present layout's commits. Its steps were run one by one instead. On
eco_02's build the design-file check, the placed-design check and its bad input, equivalence of the placed netlist,
the OCC and reset simulations and the vision core's bench at five lane counts passed, and the early sign-off passed on
eco_03's placement, and the function checks ran within signoff_18, whose bench runs took 154 s against 119 s before, so
CI will take longer than the 22 minutes above. Under memory limits of 24 and 26 GB the mutant
check's equivalence step was killed, which its notes show, so CI needs 32 GB.

Pictures
========

``doc/layout.png`` and ``doc/layout_units.png`` are generated from the routed DEF of the present layout (eco_04)
by ``make layout-picture`` and ``make units-picture`` (``flow/image.tcl``), and
``doc/congestion.png`` from its routing stage by ``make congestion-picture`` (route_04; redrawn for eco_04). The first shows the placement density (legend in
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

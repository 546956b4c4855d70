=============================
Lobelia-VIO integration notes
=============================

Lobelia-VIO is the headset SoC's visual-inertial pose tracker. It takes the camera aggregator's pixel stream and the
IMU link, and streams poses to display reprojection. The aggregator sits in the notch of the block's L-shaped
outline. It is one flat ASAP7 block of 120,447 cells at synthesis, 21 of them SRAMs (run synth_03), on a die of
284.04 um square less the aggregator's notch. The ports, protocols and registers are given in the Lobelia-VIO
interface, and how the block works in the Lobelia-VIO specification. These notes give what the SoC gets from us and
what it has to provide.

The present layout is eco_06, which the committed files build. Unless a figure names another run, it comes from the
whole sign-off run signoff_22 of that layout (commit a86bd65). The block is not signed off, and `Open items`_ says
why.

Hand-off views
==============

``make views`` builds the views from the routed database that ``make signoff`` judges, into
``build/lobelia_vio/views``. They are build results and are not committed. Every name below starts with
``lobelia_vio``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``.gds``
     - the merged stream that sign-off reads, with the kit's cell layouts. The kit has no SRAM layout, so the SRAMs
       stay empty cells under their macro names.
   * - ``.lef``
     - abstract of the L: every signal pin with its layer and shape, ``VDD`` and ``VSS`` as 2 um squares on M9 at
       the 40 feed points of each net, obstructions on M1 to M7 over the L and on M8 and M9 over the mesh lines
   * - ``_func_SS.lib`` and the other eight
     - timing models of ``func``, ``shift`` and ``capture`` at SS, TT and FF
   * - ``.v``, ``_pg.v``
     - the routed netlist without fill, decap and tap cells, and the whole netlist with the supply connections
   * - ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed layout
   * - ``_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the block's constraints of each mode

The kit's technology defines no overlap layer, so the abstract's size is the bounding box, 284.04 um square, and a
placer sees a rectangle. The SoC's floorplan must therefore place the aggregator in the notch itself. The notch
carries no obstruction, so the SoC can route there. Around each signal pin the obstruction of its layer stays a track
and the kit's wide-metal spacing away (0.12 um on M4 and M5, 0.136 um on M6 and M7), which the router needs to reach
the pin. The supply pins are where the SoC's bumps must land, the same points at which sign-off measures the block's
IR drop. Between the mesh lines, M8 and M9 are free for the SoC. In a trial top of run views_01 (the abstract of the
signoff_06 layout, whose outline, pins and grid the present layout keeps), the router reached every pin and routed a
net to each without a violation, and none of its wires entered the L.

Each timing model is written in a session of its own, from the mode's constraints without the port drivers, because
the model would otherwise count a clock port's driver into every arc. Its arcs count from the block's clock pins,
so the trees inside the block are part of them, together with the block's 5% derates (10% on the SRAMs). The SoC
therefore adds no derate of its own to the block. Each clock pin also carries the tree's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path``. In ``func`` at SS the largest insertion is 391.0 ps on ``pclk``
and 372.8 ps on ``fclk`` at the table's first input slew, rising (run views_10, of layout eco_06), the latest sink of
each tree. The registers' mean arrival, which the port budgets count from, is 364 ps and 361 ps (own check on
signoff_22's extraction). An SoC that balances its trees to the models'
figure therefore sees inputs arrive some 12 to 27 ps later, and outputs leave later, than the budgets assume. The
model's area is the L's 66,227 um2, and its leakage is the whole block's at the model's corner: 3.541 mW at SS,
2.821 mW at TT and 2.779 mW at FF (views_10), most of it the SRAMs' typical-view leakage.

The models leave out the exceptions that name an end point, so three kinds of arc stand in them that the block's
constraints treat otherwise:

- ``prst_n``, ``frst_n`` and ``rrst_n`` carry setup and hold arcs against their clocks, where the block bounds
  them to 1.0 ns as asynchronous inputs. The SoC drives them from any clock and should bound them the same way.
- ``test_domain`` carries setup arcs, but it is static through each pattern.
- In ``capture``, ``scan_out`` carries clock-to-output arcs from ``pclk`` and ``fclk``, which the block's
  constraints exclude, because the chain ends are strobed in the next shift with the fast clocks stopped.

The constraints of each mode are the block's own, with every sourced file, condition, loop and procedure resolved to
plain SDC and the comments of each exception kept. They propagate every clock, and each port budget counts from the
clock pin of one register, the one whose arrival is nearest the mean at all three corners. They are meant for flat
timing of the block's netlist inside the SoC. Sign-off picks that register at each corner separately, so its port
slacks can differ from theirs by about a picosecond.

The kit has one set of extraction rules, so the three SPEF files hold the same extraction, that of the finishing
stage, which the models also read. Sign-off extracts the layout again with its own via resistances, so its slacks
differ a little from those behind the views.

``make views-check`` reads the abstract with the kit's technology LEF and each model in turn into OpenROAD, in a top
whose ports are wired straight to the block's, with the specification's drivers, loads and uncertainties. Each
interface is held to its port budget in each mode, counted from the insertion that the model gives at the clock pin,
late for a launch and early for a capture. The check fails on a missed budget, or on a budgeted port that has no setup
or hold arc against its clock. ``make views-check-bad`` runs it on a copy of the ``func`` model at SS without the
arcs of ``pix_valid``, and passes only when the check reports that port.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - At SS
     - At TT and FF
   * - ``func``
     - setup +3.6 ps (``pose_ready``), hold +71.4 ps
     - setup +142.4 and +222.2 ps, hold +31.7 and +8.5 ps
   * - ``shift``
     - setup +4,549.7 ps, hold +76.3 ps
     - setup +4,780.9 and +4,876.8 ps, hold +33.7 and +9.1 ps
   * - ``capture``
     - as in ``func``
     - as in ``func``

The figures come from run views_10, of layout eco_06 (``make views-check`` and ``make views-check-bad``, which
reported the two missing arcs of ``pix_valid``). The check counts each budget from the model's insertion, which is the
tree's latest sink, 33 ps on ``pclk`` and 18 ps on ``fclk`` past the registers' mean arrival in func at SS (364 ps
on ``pclk`` and 361 ps on ``fclk``, own check on signoff_22's extraction). So it
reads input setup and output hold margins about that much smaller than the budgets' own definition, by which
sign-off met every port (signoff_22). The scan outputs are repaired for hold in the block against the latest
``sclk`` sink and not only against the budget (the block's ECO file), so that an SoC or tester that balances
``sclk`` to the model's figure meets their hold: ``scan_out[1]``, the tightest scan output, has +34.3 ps at FF in
the check (``scan_out[0]``'s hold missed by 3.9 ps in run views_04, on a layout before that repair), and the tightest
port in shift is ``pose_data[128]`` with +9.1 ps (views_10).

For top-level STA we expect the SoC to read the Liberty of each corner with the SDC of each mode. For a flat run, it
reads the netlist without fill, the SPEF of the corner and the mode's SDC, and keeps the block's exceptions as
`Crossings and exceptions`_ lists them.


Outline and pins
================

The die is an L. Its bounding box is 284.04 um square, and the aggregator's notch takes the upper right corner from
(170.64, 156.60) to (284.04, 284.04), 113.40 um wide and 127.44 um tall. The block keeps a routing blockage over
the notch, set in by 0.54 um, so that its pins on the notch edges keep their spacing. Coordinates below are in um from
the die's lower left corner, and each pin is 0.4 um long, perpendicular to its edge, on layers that alternate from one
pin to the next.

.. list-table::
   :header-rows: 1
   :widths: 18 40 28 14

   * - Edge
     - Pins, in order along the edge
     - Position (pin centres)
     - Layers
   * - left (x = 0)
     - ``imu_valid``, ``imu_data[0]`` to ``[127]``, ``imu_ready``, ``fclk``, ``frst_n``, ``pose_ready``,
       ``pose_valid``, ``pose_data[0]`` to ``[255]``, upwards (390 pins)
     - y 1.45 to 282.58, 0.723 pitch, ``fclk`` at y 95.39
     - M4, M6
   * - bottom (y = 0)
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``, ``rclk``, ``rrst_n``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[15]``, ``sclk``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to
       ``[15]``, ``test_mode``, ``test_domain[0]`` and ``[1]``, rightwards (73 pins)
     - x 1.64 to 86.36, 1.177 pitch, under the filter
     - M5, M7
   * - notch, upright edge (x = 170.64)
     - ``prst_n``, ``pclk``, upwards
     - y 159.04 and 161.74, at the inner corner
     - M4, M6
   * - notch, lower edge (y = 156.60)
     - ``pix_valid``, ``pix_data[0]`` to ``[9]``, ``pix_cam[0]`` and ``[1]``, ``pix_sol``, ``pix_eol``,
       ``pix_sof``, ``pix_eof``, ``pix_ts``, rightwards (18 pins)
     - x 172.43 to 195.86, from the inner corner
     - M5, M7

The positions were read from the final DEF of the signoff_06 layout, and the floorplan script places them from the
bounding box by the same rules, so they move only if the outline does. The pixel pins and ``pclk`` sit within 26 um
of the inner corner, where the pixel input and the ``pclk`` clock controller are placed, and the aggregator should
drive them from its side of the same corner. The IMU and pose pins span the whole left edge, and their registers
are placed along it beside them.

Clocks
======

The four clocks are mutually asynchronous, and the block needs no phase relation between them.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 22 38

   * - Clock
     - Frequency
     - Source
     - Insertion at SS
     - Notes
   * - ``pclk``
     - 1,014 MHz
     - camera aggregator
     - 364 ps (target 350, within 325 to 375)
     - through the ``pclk`` clock controller, in func and capture
   * - ``fclk``
     - 900 MHz
     - SoC PLL
     - 361 ps (target 350, within 325 to 375)
     - through the ``fclk`` clock controller, in func and capture
   * - ``rclk``
     - 100 MHz
     - SoC
     - 178 ps mean arrival, no target
     - register ring
   * - ``sclk``
     - 100 MHz
     - tester
     - 467 ps mean arrival in shift, no target
     - scan shift in every domain, and the capture pulse of the ``rclk`` domain

The ``pclk`` and ``fclk`` figures are our own check's mean nominal arrival at the registers behind each controller,
in func and capture alike (signoff_22's extraction, 364 ps and 361 ps), and the ``rclk`` and ``sclk``
figures are sign-off's mean arrival at the registers at SS (signoff_17). Skew at the registers is 60 ps on ``pclk``
and 34 ps on ``fclk`` at SS, and 42 ps and 34 ps at FF, against 80 ps (own check on signoff_22's extraction), and
clock slew at TT is 50.5 ps at worst against 60 ps (signoff_22). Setup
uncertainty is 30 ps on ``pclk``, 33 ps on ``fclk`` and 300 ps on ``rclk`` and ``sclk``, and hold uncertainty is 8 ps
on all four.

The 350 ps insertion matches the aggregator's own tree, so the aggregator's pixel registers and ours see ``pclk`` at
the same time. The SoC should balance the registers that drive and take the IMU and pose ports to the same 350 ps on
``fclk``, because the port budgets below count from the clock's mean arrival at our registers. In function each
controller is a clock gate held open and a clock mux, and both are inside the insertion figures. No port is timed on
a divided clock.

Resets
======

``prst_n``, ``frst_n`` and ``rrst_n`` are active low and reset the ``pclk``, ``fclk`` and ``rclk`` domains. Each is
asserted asynchronously and released through a synchronizer of its own domain (three flops in ``pclk`` and ``fclk``,
two in ``rclk``), so the SoC may drive them from any clock. Each pin must stay low for at least 40 ns, so that the
reset handshakes of the crossings finish before the release. The resets may be asserted and released in any order,
and any one of them may be asserted alone at any time while the other two domains keep working.

``imu_ready``, ``pose_valid`` and ``ring_out_valid`` fall with their reset pin, not a clock later, so no transfer
completes after the pin falls. A ``pclk`` reset empties every slot, and the filter captures and predicts again after
it. An ``fclk`` reset returns the filter to its initial state and clears the calibration, the landmarks and the space
2 registers, so the driver must set them up again as after power-on (see `Driver set-up`_). An ``rclk`` reset disturbs
neither tracking nor configuration. The Lobelia-VIO interface gives each case in full in its section Reset of one
domain, including the edge on which the first transfer after a release is taken.

After test mode the block must be reset on all three pins before it is used again.

Port timing
===========

Input budgets are the latest arrival of the data after the clock edge, and output budgets the time that the receiver
needs before the next edge. Both count from the clock's mean arrival at our registers, and every minimum delay is
0 ps. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - Ports
     - Clock
     - Budget
     - Notes
   * - ``pix_*``
     - ``pclk``
     - input 395 ps
     - registered at the pins, no backpressure
   * - ``imu_*``, ``pose_*``
     - ``fclk``
     - input and output 555 ps
     - skid buffers at the pins
   * - ``ring_*``
     - ``rclk``
     - input and output 4.5 ns
     - registered at entry and exit
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``sclk``
     - input and output 4.5 ns
     - in shift and capture, and on ``rclk`` in func; ``scan_en`` is held by case analysis in func and capture
   * - ``prst_n``, ``frst_n``, ``rrst_n``
     - none in func
     - 1.0 ns to the synchronizer
     - on ``sclk`` with 4.5 ns in shift, where the synchronizers are bypassed
   * - ``test_domain``
     - none
     - 1.0 ns
     - static through a pattern

In shift every functional port is timed on ``sclk`` with 4.5 ns, because every tree then runs on ``sclk``. Sign-off's
port-register skew on the present layout is at most 10.6 ps on ``fclk`` and 8.7 ps on ``pclk`` at SS (signoff_17), so
the registers behind each port see their clock within a few ps of the mean.

Test
====

The block has 16 scan chains from ``scan_in[n]`` to ``scan_out[n]``, of 1,766 or 1,767 flops each, 28,266 scan flops
in all (own checks, signoff_18 and signoff_22). A chain that passes from one clock tree to another does so through a lockup latch.
The flops of the clock controllers and the synchronizer stages are not on the chains. ``scan_out`` is held at 0 while
``test_mode`` is low. In function the SoC ties ``test_mode`` and ``scan_en`` low, and ``sclk`` may be stopped.

The tester runs ``sclk`` at 10 ns with a 50% duty cycle. It changes ``scan_in`` and ``scan_en`` within 4.5 ns after a
rising edge of ``sclk`` and strobes ``scan_out`` in the last 4.5 ns before the next rising edge. ``test_mode`` is high
and ``test_domain`` fixed for the whole of a pattern. ``pclk`` and ``fclk`` run at their functional periods through
capture, so the SoC's test clocking must pass them to the block while ``test_mode`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 12 26 42

   * - Phase
     - ``scan_en``
     - ``sclk``
     - What happens
   * - load and unload
     - 1
     - one pulse per bit
     - the chains shift in the next pattern and out the last response
   * - capture, ``pclk`` or ``fclk``
     - 0
     - low for at least 30 ns
     - the selected controller synchronizes the fall of ``scan_en``, waits 16 more fast cycles and passes exactly two
       functional pulses
   * - capture, ``rclk``
     - 0
     - low for 30 ns, one pulse, then low
     - the ``rclk`` domain captures on the ``sclk`` pulse
   * - return to shift
     - 1
     - low for at least 30 ns after the rise
     - the controllers turn their muxes back to ``sclk``

``test_domain`` selects the domain that captures (0 ``pclk``, 1 ``fclk``, 2 ``rclk``, 3 none). Only one domain pulses
in a pattern, and every capture-mode exception between domains rests on that rule, so the SoC's test program must
never select two domains in one pattern and must hold ``sclk`` low through an at-speed capture. The rule that
``sclk`` stays low for three periods after either edge of ``scan_en`` protects the controllers' muxes, which switch
only while ``sclk`` is low. In the routed netlist simulation the pulses came at least 20 fast cycles after the fall of
``scan_en`` over 16 patterns. The waveforms are drawn in the Lobelia-VIO specification, section Test protocol.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the SS corner. Signals route on M2 to M7. The grid
has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh, and the SoC feeds it on M9. The block's M9 lines are
2 um wide and come every 20 um for each net, so every point of a 40 um bump grid lands on a line of its net.

The feed points lie on a 40 um grid for each net, offset by 10 um between the nets. ``VDD`` is fed at x and y of
17.02 + 40k um and ``VSS`` at 27.02 + 40k um (k = 0 to 6), leaving out the points in the notch, so each net has 40
points. The sign-off configuration lists them (``signoff/lobelia_vio.sources.toml``). The SoC's bumps should land on
them, or its upper grid must reach the block's M9 lines there, because the IR figures below assume exactly these
points.

The static IR drop limit is 3% per rail, 18.9 mV at SS, from the feed points to the cell rails. The SoC's own drop to
the feed points adds to ours, so its budget must leave these 3% to the block and keep the rest for the package, bumps
and upper grid.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Note
   * - Static drop, ``VDD``
     - 1.71% (10.8 mV)
     - signoff_22
   * - Static drop, ``VSS``
     - 1.85% (11.7 mV)
     - signoff_22
   * - Power, workload at SS
     - 110.4 mW
     - of which the SRAMs draw 80.8 mW, signoff_22

Every figure in this table is an estimate, because the SRAM powers are. The specification takes each SRAM at
1.0 mW and each 256x128 at 1.8 mW, 24.2 mW for the 21 macros, and sign-off adds these to each SRAM's Liberty power
at the workload's activity. The logic's power comes from the activity of the testbench's workload run.

Crossings and exceptions
========================

Every crossing inside the block ends in a synchronizer or is read through one, and carries a ``set_max_delay
-ignore_clock_latency`` bound with the hold side false in every mode. The SoC keeps these exceptions when it times the
block flat, and they come with the mode SDCs.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Crossing
     - Scheme
     - Bound
   * - Measurement FIFO (``pclk`` to ``fclk``) and command FIFO (``fclk`` to ``pclk``), Gray pointers
     - 3-flop synchronizers
     - 0.85 ns
   * - FIFO entries, and the FIFO reset handshakes
     - read through the synchronized pointer, handshake through synchronizers
     - 0.986 ns
   * - Register bridges (``rclk`` to ``pclk`` and ``fclk``), request, acknowledge and held words
     - 4-phase handshake
     - 0.986 ns
   * - Reset pins into their synchronizers, and each core's view of the other's reset
     - 3-flop synchronizers (2 into ``rclk``)
     - 1.0 ns
   * - ``test_domain``
     - static through a pattern, read by each controller on its own clock
     - 1.0 ns
   * - ``scan_en`` in shift, into each controller's synchronizer
     - the controller waits 16 fast cycles after its synchronizer, longer than one ``sclk`` period
     - 1.0 ns, counted from the ``sclk`` edge and so missed by about the tester's 4.5 ns

The pointer bound is the ``pclk`` period less 80 ps of skew and 30 ps of uncertainty, rounded down, so that no two
bits of one Gray pointer pass each other. In capture the reset pins reach every register directly, since the
synchronizers are bypassed, and are bounded at 1.0 ns as asynchronous inputs. The tester moves them only while
``sclk`` shifts. In capture, paths from ``pclk`` and ``fclk`` to ``scan_out`` are false, because the chain ends are
strobed in the next shift with the fast clocks stopped. Each of these rests on the test rules above, which the SoC
must keep.

Sign-off's crossings check found no crossing without its entry in any mode, and the 38 exceptions of the three modes
each have a written reason.

Driver set-up
=============

After the resets the filter holds no calibration and no landmark, and it tracks nothing until the driver has set
them up through the register ring (space 2). The Lobelia-VIO interface gives the registers and word layouts.

1. Wait until register 0x07 bit 2 reads 1, which shows that the filter has finished its reset program and is idle.
2. Write the eight calibration words of each camera (state-store words 144 + 8c onwards) through the state-store
   window, and before each further commit wait until register 0x07 bit 0 reads 0.
3. Write any configuration value that differs from its reset value, low half first.
4. Initialize each landmark by writing its position to the staging words and then its number with bit 15 set to
   register 0x15.

The filter then captures templates for the landmarks' views and tracks them on its own. Host mode (register 0x1B)
stays off in operation.

The pose port has no backpressure into the filter. If display reprojection holds ``pose_ready`` low, up to 64 poses
wait behind the one offered, and each further pose then drops an older one, counted at space 2 register 0x05. At
1 kHz that is 64 ms of stall.

Open items
==========

The block is not signed off. The whole run signoff_22 of the present layout eco_06 passed every check but two,
which stay open. The mutant check's all-modules draw caught 25 of 30 mutants where 26 are needed, a bar on the
testbench that changes nothing in the views. In shift, the 1.0 ns bound from ``scan_en`` into the two clock
controllers' synchronizers counts the tester's 4.5 ns window and misses by 4.20 ns at SS. The tester rules of section
Test keep that path safe, because each controller waits 16 fast cycles after its synchronizer, but no timing check
shows it.

These points rest on estimates or were not judged.

- The kit gives its SRAMs a typical timing view only, with a 10% derate in every corner, and assumed powers. All
  timing through an SRAM, the SRAM arcs in the Liberty models, the power and every IR-drop figure are therefore
  estimates.
- The kit has no SRAM layout. The GDS holds the SRAMs as empty cells, and sign-off's DRC took them as their LEF
  pins.
- Sign-off's DRC judged 169 of the die's 841 windows in signoff_22, and on signoff_06's layout two other draws of 169
  windows (signoff_07 and signoff_08) were also clean.
- Sign-off used one set of RC rules for the slow and the fast corner (its SS and FF parasitics files are the same extraction in signoff_22), so
  its timing does not spread wire delays between corners.
- The views' figures come from run views_10, which built them from layout eco_06; ``make views-check`` is
  their check, and it passes in all nine mode and corner pairs (section Hand-off views).

=============================
Lobelia-VIO integration notes
=============================

Lobelia-VIO is the headset SoC's visual-inertial pose tracker. It sits beside the camera aggregator, takes its pixel
stream and the IMU link, and sends poses to display reprojection. It is a flat ASAP7 block with an L-shaped outline,
105,045 cells at synthesis (CI flow run of commit 0ad212f) and 21 SRAMs. The ports, protocols and registers are given in
the Lobelia-VIO interface, and the design and its budgets in the Lobelia-VIO specification. These notes give what the
SoC has to provide and what it gets.

Clocks
======

The four clocks are mutually asynchronous, and the block needs no phase relation between them.

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 14 14 30

   * - Clock
     - Frequency
     - Source
     - Pin edge
     - Insertion
     - Notes
   * - ``pclk``
     - 1,014 MHz
     - camera aggregator
     - notch inner corner
     - 350 ps
     - Set by the cameras' pixel rate. The insertion matches the aggregator's tree, from 325 to 375 ps at SS.
   * - ``fclk``
     - 900 MHz
     - SoC PLL
     - left
     - 350 ps
     - The SoC balances its IMU and pose logic to the same insertion.
   * - ``rclk``
     - 100 MHz
     - SoC
     - bottom
     -
     - register ring
   * - ``sclk``
     - 100 MHz
     - tester
     - bottom
     -
     - Scan shift in every domain, and capture in the ``rclk`` domain. Stopped low in function.

Skew within each domain is at most 80 ps at every corner. Setup uncertainty is 30 ps on ``pclk``, 33 ps on ``fclk``
and 300 ps on ``rclk`` and ``sclk``, and hold uncertainty 8 ps on all four. Each fast clock passes through its domain's
on-chip clock controller, which in function is a clock gate that stays open and a clock mux. The insertion figures
include both. No port is timed on a divided clock.

Resets
======

``prst_n``, ``frst_n`` and ``rrst_n`` are active low and reset the ``pclk``, ``fclk`` and ``rclk`` domains. Each
is asserted asynchronously and released through a synchronizer inside the block, so the SoC may drive them from any
clock. Each must stay low for at least 40 ns, and they may be released in any order. Any one can be asserted alone at
any time, and the other two domains keep working. What the block does in that case is given in the Lobelia-VIO
interface, section Reset of one domain.

Note that an ``fclk`` reset returns the filter's configuration registers to their reset values, because they live in
the domain that uses them, and clears the camera calibration and the landmarks. The SoC's driver must set them up
again after it, as for a start (see `Driver set-up`_). An ``rclk`` reset disturbs neither tracking nor
configuration.

Port timing
===========

Budgets count from the mean arrival of the clock at the block's registers, which is 350 ps after the ``pclk`` and
``fclk`` pins. Every minimum delay is 0 ps, every input is timed with a ``BUFx4_ASAP7_75t_R`` driver, and every output
with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Ports
     - Clock
     - Budget
     - Notes
   * - ``pix_*``
     - ``pclk``
     - input 395 ps
     - The aggregator is adjacent. Registered at the pins, no backpressure.
   * - ``imu_*``, ``pose_*``
     - ``fclk``
     - input and output 555 ps
     - The fabric is across the die. Skid buffers at the pins, and ``imu_ready`` and ``pose_valid`` come straight
       from flops gated by the reset.
   * - ``ring_*``
     - ``rclk``
     - input and output 4.5 ns
     - registered at entry and exit
   * - ``scan_*``, ``test_*``
     - ``sclk``
     - input and output 4.5 ns in shift
     - ``test_mode`` and ``test_domain`` are static in every mode
   * - ``prst_n``, ``frst_n``, ``rrst_n``
     - none
     - 1.0 ns to the synchronizer
     - asynchronous
   * - every other port and mode
     -
     - 45% of the clock's period
     -

Pins by edge
============

.. list-table::
   :header-rows: 1
   :widths: 22 58 8 12

   * - Edge
     - Pins
     - Count
     - Layers
   * - notch inner edges
     - ``pclk``, ``prst_n``, ``pix_valid``, ``pix_data[9:0]``, ``pix_cam[1:0]``, ``pix_sol``, ``pix_eol``,
       ``pix_sof``, ``pix_eof``, ``pix_ts``
     - 19
     - each edge's direction
   * - left
     - ``fclk``, ``frst_n``, ``imu_valid``, ``imu_data[127:0]``, ``imu_ready``, ``pose_valid``,
       ``pose_data[255:0]``, ``pose_ready``
     - 390
     - M4, M6
   * - bottom, left 31% of the width
     - ``rclk``, ``rrst_n``, ``sclk``, ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``,
       ``ring_out_data[15:0]``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``test_mode``,
       ``test_domain[1:0]``
     - 73
     - M5, M7

The bounding box is 277.56 um square (flow run place_05). The aggregator takes the notch at the upper right, 40% of
the width and 45% of the height, about 110 um by 124 um after rounding to whole rows, and the block keeps no cells or
wires there. The outline is fixed at RTL freeze.

Driver set-up
=============

After the resets the filter holds no calibration and no landmark, and it tracks nothing until the driver has set
them up through the register ring (space 2). The registers and word layouts are given in the Lobelia-VIO interface.

1. Wait until register 0x07 bit 2 reads 1. The filter runs its reset program for about 3.6 us after ``frst_n``
   is released, and a write taken during it can be replaced by a later one.
2. Write the eight calibration words of each camera through the state-store window, waiting after each commit until
   register 0x07 bit 0 reads 0.
3. Write any configuration value that differs from its reset value, low half first.
4. Initialize each landmark by writing its position to the staging words and its number with bit 15 set to 0x15.

The filter then captures templates for the landmarks' views and tracks them on its own. Host mode (0x1B) stays off in
operation. The driver may use the candidate slots 96 to 127 for its own patches, with commands at 0x18 to 0x1A and
their results read back at 0x40 to 0x4F.

The pose port has no backpressure into the filter. If display reprojection holds ``pose_ready`` low, up to 62 poses
wait, and older ones are then dropped and counted at space 2 register 0x05. At 1 kHz that is 62 ms of stall.

Power
=====

The block has one supply pair, at 0.7 V nominal and 0.63 V at the SS corner. Signals use M1 to M7. The grid has M1 and
M2 rails, M5 and M6 straps and an M8 and M9 mesh, which the SoC feeds at points 40 um apart, as its bumps would.

The static IR drop limit is 3% per rail, 18.9 mV, measured at SS from the feed points to the cell rails. The drops of
the SoC and of the block add, so the SoC's own budget must leave this 3% to the block. The SoC keeps the rest for its
package, bumps and upper grid.

The SRAMs are taken at 1.0 mW each and the four 256x128 at 1.8 mW, 24.2 mW in all, about 38 mA per rail. These figures
are estimates, which sign-off adds to each SRAM's Liberty power at the workload's activity. The logic's power comes
from the activity of the testbench's workload run.

The feed points are on M9, on a 40 um grid for each net with the two nets' grids offset by 10 um in x and y. The
SoC's bumps should land on them, or its upper grid must reach the block's M9 lines, 2 um wide and 20 um apart for
each net. The sign-off configuration lists the points (``signoff/lobelia_vio.sources.toml``).

Scan and test
=============

The block has 16 scan chains of equal length, with ``scan_in[n]`` and ``scan_out[n]`` at the bottom edge. The scan
outputs are held at 0 while ``test_mode`` is low. Each fast domain has an on-chip clock controller that passes
``sclk`` in shift and exactly two functional pulses in capture, one domain per pattern as ``test_domain`` selects (0
``pclk``, 1 ``fclk``, 2 ``rclk``, 3 none). The ``rclk`` domain captures on one ``sclk`` pulse. The tester supplies
``pclk`` and ``fclk`` at their functional periods during capture, and holds ``sclk`` low for at least three periods
after either edge of ``scan_en``. The waveforms are given in the Lobelia-VIO specification, section Test protocol. In
function the SoC ties ``test_mode`` and ``scan_en`` low.

Hand-off views
==============

The Makefile builds these views from the routed design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - layout of the block, merged with the kit's cell layouts. The kit has no SRAM layout, so the SRAMs stay
       abstracts.
   * - LEF
     - abstract with pins, blockages and the notch
   * - Liberty
     - timing models at the SS, TT and FF corners
   * - Netlist
     - routed Verilog netlist with scan
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for ``func``, ``shift`` and ``capture``

Estimates
=========

The kit's SRAMs come with a typical timing view only, and their power is an assumed figure. Every figure that rests on
them is therefore an estimate.

- All timing through an SRAM, in every mode and corner, and the SRAM arcs in the Liberty models. These carry a 10%
  derate on the typical view.
- The SRAM powers above, the total power, and every IR-drop figure.
- The macro area of 18,582 um2 and the outline derived from it, which rest on the kit's abstracts.

Status
======

Every figure in these notes is a target of the specification or an estimate, except the cell count, which comes from the
CI flow run of commit 0ad212f, and the outline of flow run place_05 derived from it. The measured results, and whether
the block is signed off, are given in the README's table of targets and in the run records.

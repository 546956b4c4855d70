=========================
Lobelia-VIO design review
=========================

The plan was reviewed before any design work, and again once the first fixes were in. Each row gives a case that
failed on the plan as it then stood, how serious it was, what changed, and the testbench run or sign-off item that
covers it. No requirement was eased. The fixes are part of the Lobelia-VIO specification and the Lobelia-VIO
interface.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Predictions and slot headers had no frame number, and measurements no time. A prediction for frame k+1 with
       top row 512 reached the scheduler near line 509 of frame k and was matched at line 512 of frame k, 8.3 ms
       early. The line timestamps never reached the filter.
     - serious
     - A 2-bit frame number for each camera in predictions, captures and headers. A patch starts only at the top row
       of the frame it names. The top row's timestamp is kept in the slot word and sent with the measurement.
     - ``late_prediction``, and measurement timestamps against the model in ``workload``
   * - DR2
     - The prediction and sums SRAMs had to carry a load and a store for every patch row, 1.5 accesses a cycle at six
       lanes. Six overlapping patches at columns 200 to 232, all in one SRAM, needed 12 accesses in 8 cycles from a
       port that gives 8, so rows lost their sums while lanes were free.
     - serious
     - Lanes accumulate each row from zero. One completion queue per SRAM, drained by read-modify-write. The
       scheduler's compare uses header flops and reads columns in free port cycles. Only the lanes drop a measurement.
     - ``dense_band``, ``lane_overflow``
   * - DR3
     - A retired slot's measurement still in the FIFO was applied to the slot's new landmark.
     - moderate
     - A generation bit in commands, headers and measurements. The filter discards a stale measurement.
     - ``retire_queued``
   * - DR4
     - Column and row offsets were applied as independent scalar updates, though their information matrix is not
       diagonal. On a 45 degree edge the covariance shrank along the edge, which was never observed.
     - moderate
     - LDL' decorrelation before the two updates. The second is skipped when its information is near zero.
     - model test ``dr4``, and the filter state against the model in ``workload``
   * - DR5
     - Port handshakes stayed live for one clock after a reset pin fell. With ``imu_ready`` high and ``frst_n``
       falling 200 ps after edge k, the fabric retired a word at edge k+1 that the reset then lost. The same held for
       ``pose_valid`` and ``ring_out_valid``.
     - serious
     - ``imu_ready``, ``pose_valid`` and ``ring_out_valid`` are gated by the asynchronously asserted synchronized
       reset.
     - ``reset_pclk``, ``reset_fclk``, ``reset_rclk``
   * - DR6
     - On a peer's reset, the FIFO pointer's jump could reach the live side one cycle before the freeze, and the
       reader popped a stale entry.
     - serious
     - The live side freezes before the resetting side moves its pointer (replaced by the handshake of the second
       review, row R5.1).
     - ``reset_pclk`` with the FIFO empty and full, ``reset_fclk``, and the crossings check at sign-off
   * - DR7
     - The fall of ``scan_en`` to the scan-enable and clock-gate test pins was timed in no mode, so a late pin could
       still shift on the launch pulse.
     - moderate
     - In shift ``scan_en`` is an ``sclk`` input with the tester's 0 to 4.5 ns, so every scan-enable and
       clock-gate test pin has setup and hold checks. Its paths into the two OCC synchronizers are bounded at 1.0 ns
       with no hold check, a bound that counts the tester's window and is missed, and the OCC waits 16 fast cycles
       after its synchronizer, longer than one ``sclk`` period.
     - shift-mode timing at sign-off, and the OCC netlist simulation
   * - DR8
     - A Gray pointer bound equal to the source period let two pointer bits pass each other once 80 ps of launch skew
       was counted.
     - minor
     - A bound of 0.85 ns on both FIFOs' pointers, with its reason in the constraints.
     - sign-off timing of the max-delay paths
   * - DR9
     - With covariance pairs packed across column boundaries, 967 of the 1,914 words needed two gain words from a
       single-port store, and an update took about 3,450 cycles against the 3,000 allowed.
     - serious
     - Pairs aligned to even columns (1,979 words of 2,048), and the row operand held in a register, for about 2,610
       cycles.
     - ``FIGURE update_cycles`` of ``workload``, held to 3,000 by the limits
   * - DR10
     - The plan's unit estimates added up to 62,500 instances at six lanes, so the sizing rule would always have
       picked four lanes.
     - moderate
     - Estimates revised to about 52,000 at six lanes. ``LANES`` is set after the first synthesis, and the planned
       size is corrected, never padded or cut, if the count is still off.
     - cell count of the first synthesis and the ``LANES`` decision in the run records
   * - DR11
     - The ``pclk`` stage budget took 55 ps for clock-to-output, but ASAP7's scan flop gives 69 to 85 ps at SS. That
       leaves about 770 ps, and the pose and IMU outputs have under 100 ps from flop to pin.
     - minor
     - Budget corrected. Output and ready flops are placed at their pins.
     - placed timing at SS, then the sign-off port budgets

The rest was sound on recomputation: the pixel rate (4 x 1,625 x 1,300 x 120 = 1,014 M), the IMU and pose word
packing, the 28-bit sums, the template store's capacity and port load (0.75 accesses a cycle), the covariance, state
and pose history capacities, the macro fits at a 260 um box, the pin counts on every edge, and the 10% SRAM derate on
every named path. The static IR drop could not be checked from the plan, which gave no strap pitch, and is left to
the power grid design and the sign-off drop check.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5.1
     - The freeze of DR6 is asserted asynchronously in the live clock. If it falls 20 ps before an ``fclk`` edge, it
       can reach the read pointer's increment but not the data register, so a pop moves the pointer without taking
       the entry.
     - serious
     - A reset handshake at each FIFO end. The resetting side holds its pointer until the live side, through a
       synchronizer, has frozen and cleared its own end and acknowledged. Release runs in reverse.
     - ``reset_pclk``, ``reset_fclk``, and the crossings check at sign-off
   * - R5.2
     - A prediction over unsent sums. Slot 17 finishes its eighth row while the measurement FIFO is full, and the
       filter's prediction for its next frame clears the sums. The sender then sends zero sums, which the filter
       applies as a perfect match.
     - serious
     - A prediction for a slot that is accumulating or done is discarded and counted, and the slot keeps its header
       and word.
     - ``stalls``
   * - R5.3
     - A template with no horizontal gradient, such as horizontal stripes, has a = b = 0. The first decorrelated update
       divides by a and fills the covariance with infinities.
     - serious
     - With a = 0 the first update is skipped, and the second uses ``S_rgy / c`` with variance ``s2 / c``, skipped in
       turn when c is near zero.
     - ``zero_a_capture``
   * - R5.4
     - A third capture request. The filter starts three landmarks in one frame while both capture engines are busy,
       and the third request has no defined outcome. A window outside the image never completes, so the filter waits
       for it for good.
     - moderate
     - The filter keeps at most two captures outstanding. Every capture returns a capture complete, and a window
       outside the image completes at once with zero moments.
     - ``zero_a_capture``
   * - R5.5
     - ``sclk`` during OCC switching. A tester that pulses ``sclk`` one period after ``scan_en`` rises can catch the
       OCC's mux while it switches back, and cut the pulse into a runt.
     - moderate
     - ``sclk`` stays low for at least three ``sclk`` periods after either edge of ``scan_en`` in every pattern.
     - OCC netlist simulation, and shift and capture timing at sign-off
   * - R5.6
     - Completion queue for simultaneous finishes. Six patches sharing a start column finish their rows in the same
       cycle, but the depth of ``64 - 256/LANES`` (22 at six lanes) assumes an even flow, and a scheduler read can
       take the port from the drain. The queue overflows at the end of a dense band.
     - serious
     - Depth ``64 - 256/LANES + LANES + 1`` (29 at six lanes), and the queue has priority over every other access to
       its SRAM.
     - ``dense_band``

Changes after the plan
======================

These changes to the architecture came after the reviews, from the first RTL, its testbench, the first synthesis and
the first placements.
They are listed in the same form, each with the case that called for it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The directed runs need commands of their own choosing and must see every measurement, but commands came only from
       the filter's own programs and the measurement FIFO reaches no pin. A prediction that arrives after its top row, a
       dense band of 48 slots or a retire with a measurement queued could not be set up from the pins at all.
     - serious
     - Host commands at space 2 registers 0x18 to 0x1A, host mode at 0x1B, and a one-entry read-back buffer at 0x40 to
       0x4F with its status at 0x1C. Outside host mode the host may command the candidate slots 96 to 127 only, and
       ignored commands and unrequested capture completes are counted.
     - ``late_prediction``, ``dense_band``, ``retire_queued``, ``lane_overflow``, ``stalls``, ``zero_a_capture``,
       ``ring``, and ``reset_pclk`` for an unrequested capture complete
   * - C2
     - The filter had no way to learn a camera's frame number, which is kept on ``pclk``. A prediction that names frame
       k for camera 0 and arrives after frame k has passed its top row waits four frames, 33 ms at 120 fps, for the
       frame number to come round.
     - moderate
     - A frame-start entry (kind 2) at each camera's ``pix_sof``, with the new frame number and the timestamp of row 0.
       Capture completes go into the FIFO first, then frame starts, then measurements, and a newer frame start of a
       camera replaces a waiting one. The filter names the camera's next frame, so a command waits at most about one
       frame.
     - vision core bench (frame starts in order, with row 0's timestamp), ``late_prediction``, ``workload``
   * - C3
     - The plan gated only lanes, capture engines, FMA lanes, the reciprocal and the pose transmitter. Every flop of the
       scheduler's 128 headers and next-row columns (3,840 flops), of the completion-queue entries and of the lanes'
       template queues then holds its value through a load multiplexer, in a vision core that synthesized to 86,076
       cells at six lanes.
     - moderate
     - Clock gates on the storage arrays were tried and removed. A gate for each slot's header and next-row column and
       for each completion-queue entry took the vision core to 282 gates in all, and a profile of the top-level bench
       put most of its run time into the scheduler's gates (commit 24abe84). Commit d389ea0 replaced them by load
       enables, with the slot state held as bit planes, and kept the plan's gate sites and three gates for each lane's
       template queue, 18 in the vision core. That spares the clock tree 264 coarsely balanced branches, and the
       top-level bench fell from 46 s to 13 s with identical logs, at a cost of 3,731 cells (vision core 58,497 to
       62,228 at SS).
     - vision core bench at ``LANES`` 4, 6 and 8, top-level bench logs before and after commit d389ea0, scan shift
       simulation, clock-gating checks at sign-off
   * - C4
     - The first whole synthesis gave 97,044 cells at four lanes and 110,061 at six, against 52,000 planned. No allowed
       value comes near the plan, and six lanes would exceed the 104,000 cells of the limits.
     - serious
     - ``LANES`` = 4, the allowed value nearest the plan, with completion queues of 5 entries. The planned size is
       corrected after each whole synthesis, and nothing is padded or cut. The frozen RTL synthesizes to 120,447 cells
       (run synth_03), and the specification's Size and lanes gives them by unit.
     - run records synth_01 and synth_03, ``dense_band`` (every pixel under exactly four patches),
       ``lane_overflow``
   * - C5
     - Lines of one camera 8 cycles apart. The plan assumed that a camera's next line is planned while other cameras'
       lines stream, but here the 48 hits of row 20 of a dense band must be planned while row 19 streams, before row
       19's sums are stored, and rows come faster than a prediction memory stores one every two cycles. Patches would be
       lost without a count, or the completion queue would overflow.
     - serious
     - A row is accepted only while the rows accepted and not yet stored for its memory stay below
       ``CQ_DEPTH + 4*LANES`` (21 at four lanes), which counts the rows waiting in the lanes' template queues and
       output registers (commit 9f9aec2). A row that cannot be planned in time, whose column is not yet known, or that
       the guard refuses is dropped with its patch and counted at space 1 register 0x01. Lines need no minimum
       spacing.
     - ``back_to_back`` (vision core only), ``lane_overflow``
   * - C6
     - Placement at SS on ideal clocks missed by 277 ps in ``pclk``, where the sums unit added the row into the SRAM's
       output in the read cycle, and by 78 ps on the measurement FIFO's bound, where the word was read deep into the
       filter. The FMA lane's product add, a 77-bit ripple of full-adder cells, missed by 453 ps and drew synthesis
       into relaxing the whole block (figures of commits 6675b96 and 2dbd16b).
     - serious
     - The sums SRAM's output is registered before the add and written back at t+3, at the same drain rate. Each FIFO
       has a head register in the read domain, and the register bridge copies address and data into destination
       flops. The lanes split their products over two stages (commit 6675b96). The FMA lane reduces the products to
       carry-save rows and splits the carry-propagate add over stages 2 and 3, still in five stages (commit 2dbd16b).
       Setup then met at placement (``pclk`` +2.15 ps, ``fclk`` +0.54 ps in flow run place_05).
     - unit benches, the seven vision-core cases, 200,000 FMA vectors on each of two seeds, flow run place_05
   * - C7
     - The head register of C6 adds one entry to the measurement FIFO, so ten measurements can leave their slots on
       the vision side (nine in the FIFO and one in the sender's register) instead of nine. In ``retire_queued`` and
       ``stalls`` the model expected a done bit that the RTL had already cleared.
     - moderate
     - The reference model counts the FIFO's nine entries and the sender's register, and both scenarios were
       regenerated with one more slot each (commit f01d6f4). The interface gives the capacity.
     - ``retire_queued``, ``stalls``

==========================
Lobelia-VIO specification
==========================

Lobelia-VIO tracks the headset's pose from four rolling-shutter cameras and an IMU. Pixels arrive at 1,014 MHz on
``pclk``. For every line, a scheduler finds the tracked patches that cover it, and matcher lanes accumulate photometric
residual-times-gradient sums over each 8x8 patch at its row's predicted position. Completed patch sums cross to the
filter on ``fclk`` (900 MHz), which runs an 87-state error-state Kalman filter (15 IMU states and 24 landmarks of 3),
predicts where each patch will appear in the next frames, and streams the pose to display reprojection. A register
ring on ``rclk`` configures and observes the block, and each fast domain has its own on-chip clock controller (OCC)
for scan test. The block is flat, in ASAP7, with 21 SRAMs. The requirements estimate about 52,000 instances, but
with four matcher lanes the frozen RTL synthesizes to 120,447 cells, the 21 SRAMs among them (run synth_03, see `Size
and lanes`_).

The pins, protocols, registers and the outcome of every collision are given in the Lobelia-VIO interface. This
document gives how the block is built and the budgets it is built to.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level and top module
     - ``lobelia_vio``
   * - Clocks (created on the ports of the same name)
     - ``pclk`` 0.986 ns, ``fclk`` 1.111 ns, ``rclk`` 10 ns, ``sclk`` 10 ns
   * - Modes
     - ``func``, ``shift``, ``capture``
   * - Resets (active low, asserted asynchronously)
     - ``prst_n`` (``pclk``), ``frst_n`` (``fclk``), ``rrst_n`` (``rclk``)
   * - Corners
     - SS at 0.63 V and 100 C for setup and hold, TT, FF for hold
   * - Clock trees inside the top
     - ``pclk_tree`` and ``fclk_tree`` (OCC outputs), ``rclk_tree`` (test mux output)

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 10 22 60 8

   * - Domain
     - Unit
     - Job
     - SRAMs
   * - pclk
     - pixel input
     - registers the bus at the pins, counts lines, columns and frames for each camera, collects timestamps and
       broadcasts pixels through a two-stage fan-out
     -
   * - pclk
     - patch scheduler
     - holds the 128 slot headers and each slot's next-row column in flops, compares all headers with each line,
       picks the hits in column order, assigns lanes and sends their template fetches
     -
   * - pclk
     - matcher lanes (``LANES`` = 4)
     - per pixel, the residual and its four products, accumulated over one patch row
     -
   * - pclk
     - template store
     - four banks of one 256x128 and one 256x64 read together as a 192-bit patch row, with output registers at each
       bank and a bank select in the next cycle
     - 8
   * - pclk
     - template capture (two)
     - takes a 10x10 window of one camera, computes gradients and gradient moments, writes the 8 template rows
     -
   * - pclk
     - sums unit
     - one completion queue per prediction SRAM, read-modify-write of the slot words, done mask, frame starts and
       the measurement sender
     - 2
   * - fclk
     - filter sequencer
     - microcoded programs for gyro preintegration, covariance propagation, measurement decorrelation, scalar update,
       patch prediction, landmark initialization and pose output, with its tables, register file and stream engine
     -
   * - fclk
     - FMA lanes (two)
     - pipelined FP32 fused multiply-add, five stages
     -
   * - fclk
     - reciprocal
     - FP32 reciprocal from a table seed and two Newton steps, pipelined
     -
   * - fclk
     - covariance store
     - eight banks of FP32 pairs aligned to even columns, interleaved by word address
     - 8
   * - fclk
     - state store and pose history
     - nominal state, landmarks, P*H', gains, calibration and configuration, and the pose history, in which up to 62
       poses wait
     - 3
   * - fclk
     - IMU receiver, pose transmitter
     - valid and ready with registered skid buffers at the pins
     -
   * - fclk
     - filter registers
     - ring space 2: status, state-store window, configuration, host commands and read-back
     -
   * - both
     - crossings
     - measurement FIFO, command FIFO, register bridges, reset synchronizers
     -
   * - rclk
     - ring node
     - packet decode and register requests into ``pclk`` and ``fclk``
     -
   * - all
     - OCCs and clock gates
     - see `Clocks and test`_
     -

The plan's estimate and the synthesized size of each unit are compared in `Size and lanes`_.

Size and lanes
--------------

The number of lanes is the package parameter ``LANES``, allowed from 4 to 8. The plan set it at 6, with unit
estimates that added up to about 52,000 instances, and chose to set it after the first synthesis to the value whose
cell count comes nearest 52,000, correcting the planned size if even that value is far off.

The first whole synthesis (run record synth_01) gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``LANES``
     - Cells
     - Registers
     - Cell and macro area
   * - 4
     - 97,044
     - 24,394
     - 31,557 um2
   * - 6
     - 110,061
     - 30,684
     - 34,014 um2

Both are far over 52,000, so ``LANES`` is 4, the allowed value nearest the plan, and the planned size was corrected.
Nothing was padded or cut.

Before the freeze the paths that placement found too long were pipelined (commits 6675b96 and 2dbd16b), the storage
clock gates became load enables (d389ea0), the lanes and the sums unit came to accumulate in halves with a registered
carry (32871be), and the scheduler came to register its window compares and picks (25c89d1). These took the count
from 97,044 through 105,045 (run place_05) and 113,057 to 120,447 (run place_06).

The frozen RTL (commit 45d30be) synthesizes to 120,447 cells, 28,016 of them registers and 21 of them the SRAMs, with
34,107 um2 of cell and macro area by Liberty (run synth_03, the flow's own synthesis at commit 7dcb52a). This netlist
is byte for byte the one that the whole sign-off run signoff_06 judged, and that run's figure ``synth_cells`` of
120,426 is the same count without the 21 SRAMs. The planned size is therefore corrected to about 120,000 cells at
synthesis.

To see where the cells go, the same synthesis ran once more with every module kept (``make unit-cells``, run
synth_03, scripts of commit f8d7138). It optimises across the module borders and then sorts the cells back into the
modules. It gave 123,298 cells, 2,851 (2.4%) more than the flat build, with the same 28,016 registers, so the table
shows how the block divides, and the flat count above stays the block's size. Cells and area are standard cells, and
the SRAMs are counted apart. The plan column gives the plan's estimate of each unit, and a blank means that the plan
had no row for it.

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

At four lanes the plan's units add up to 47,600 (52,600 at six). Five groups hold about 65,000 of the 75,700 cells of
difference.

- The patch scheduler has 37,443 cells against 5,000. The plan had it read each hit's column from the slot word. It
  now keeps the next-row column in flops beside the header, so that a line needs no column reads (see `Scheduler and
  lanes`_), and it registers its window compares and picks to meet the ``pclk`` cycle (run place_06). Its 6,195
  registers include the headers and columns as bit planes (1,408 column, 1,280 top-row, 256 frame and 256 camera
  flops) and 1,024 window flops, and all 128 headers are compared with each line at once.
- The filter's sequencer, tables, engine, datapath and registers have 21,003 cells against the sequencer's 4,000. The
  plan counted the sequencer alone, while the design's datapath holds a 32-entry FP32 register file (1,024 flops) and
  the integer conversions, and the space 2 registers add 2,974 cells.
- The sums unit has 12,214 cells against 4,000. Its 3,350 registers include the two completion queues (712 flops of
  entries), the sender's 256-bit measurement register, 256 bits of line timestamps and the 128-bit done mask.
- The crossings have 8,604 cells against 3,500. The measurement FIFO alone holds 2,048 flops of entries and a 256-bit
  head register.
- The reciprocal has 4,181 cells against 2,000.

Four lanes instead of six save about 5,600 cells at the measured lane size. Every ASAP7 flop has an inverted output only, so most registers
also cost an inverter, and synthesis keeps every register by name for the equivalence check and the scan swap, so
equal or constant registers are not merged.

The ``cells = 104000`` of the limits is not this estimate. It is the ceiling of sign-off's size check, set at twice
the planned 52,000 because synthesis settings alone can move a count by half, and the check allows 1.5 times it,
156,000 cells without buffers and ties, at synthesis. The frozen netlist has 120,076 such cells (run signoff_06).

With four lanes a pixel under more than four patches drops the extra patches, which the requirements allow.

Vision path
===========

The pixel input registers the bus at the pins and decodes it twice. An early view tells the scheduler which line has
started, and the same words pass through a delay line before the second decode, which keeps each camera's row,
column, 2-bit frame number and line timestamp and broadcasts every pixel to the lanes and both capture engines through
a two-stage fan-out. The lanes therefore see each pixel 20 cycles (``LEAD``) after the scheduler does, and the
scheduler spends that lead fetching template rows. Each decode takes a camera's enable bit (space 1, 0x10) at the
camera's ``pix_sof`` and keeps it for the whole frame. A frame that starts disabled reaches neither view as pixels,
and the broadcast marks only the start of each of its lines, which is all that a capture engine needs to complete at
once.

Slots
-----

The block tracks 128 slots. Slots 0 to 95 are the views of the 24 landmarks, slot ``4l + c`` being landmark ``l``
seen by camera ``c``, and slots 96 to 127 are candidates, which only the host commands. Each slot has a header in
flops (valid, generation, camera, frame, top row and its state) and one 256-bit word in a prediction SRAM. Slot ``s``
lives in SRAM ``s % 2`` at address ``s / 2``. The word holds the prediction, the template's gradient moments, the
timestamp of the patch's top row and the running sums.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - ``[1:0]``
     - camera
   * - ``[3:2]``
     - frame number named by the prediction
   * - ``[4]``
     - generation
   * - ``[14:5]``
     - top row (0 to 1023)
   * - ``[25:15]``
     - left column at the top row (0 to 1279)
   * - ``[35:26]``
     - drift, signed, 1/16 pixel per row. Row k of the patch starts at ``left + ((k * drift) >>> 4)``.
   * - ``[56:36]``
     - a = sum of gx^2, unsigned 21 bits
   * - ``[78:57]``
     - b = sum of gx*gy, signed 22 bits
   * - ``[99:79]``
     - c = sum of gy^2, unsigned 21 bits
   * - ``[131:100]``
     - timestamp of the patch's top row
   * - ``[159:132]``
     - S_rgx, signed 28 bits
   * - ``[187:160]``
     - S_rgy, signed 28 bits
   * - ``[215:188]``
     - S_r, signed 28 bits
   * - ``[243:216]``
     - S_rr, unsigned 28 bits
   * - ``[255:244]``
     - zero

A slot goes through these states.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning and exit
   * - retired
     - The header is not valid. A prediction moves the slot to waiting. A capture writes the template and the word
       and leaves the slot retired.
   * - waiting
     - A prediction is in force. The patch starts at the line whose camera, frame number and row equal the
       prediction's camera, frame and top row. A new prediction replaces the old one.
   * - accumulating
     - From the moment the top row is planned until the eighth row's sums are stored, then done. A dropped row
       (see `Scheduler and lanes`_) abandons the patch and returns the slot to waiting once its queued rows are
       stored.
   * - done
     - The slot's bit is set in the 128-bit done mask. When the sender has moved the word into the measurement FIFO,
       the slot is waiting again on the same prediction.

A retire returns a slot to retired from any state.

A prediction writes the header and the prediction fields and clears the sums. A prediction for a slot that is
accumulating, done, under capture, or has rows still queued is discarded and counted, and the header and word stay
as they were. Without this rule a prediction could clear sums that the sender has not yet read, and the filter would
apply a zero-residual measurement. A prediction stays in force until it is replaced or the slot is retired, so a slot
that gets no new prediction is measured again when its frame number comes round, four frames later. If its previous
measurement has not left by then, the new patch is not started and is counted. A retire clears the header's valid
bit and abandons the patch and the done bit. A capture request retires the slot in the same way before its capture
starts, because the capture replaces the template that the running patch is measured against.

Scheduler and lanes
-------------------

At each line start the scheduler compares the 128 headers with the line at once. A slot hits when it is valid, its
camera and frame are the line's, and either its patch is running or the line is its top row. The compare uses header
flops only. Each slot also keeps the start column of its next row in flops. For row 0 it is the prediction's left
column, and for every later row the sums unit forwards the slot's prediction fields as it stores the previous row,
from which the scheduler works out ``left + ((k * drift) >>> 4)``. A line therefore needs no column reads. The only
reads of a slot word for the scheduler refresh a slot's column after a dropped patch.

The scan then visits the line in windows of eight columns. It takes a window no earlier than the window's pixels reach
the scheduler's early view, and picks one hit a cycle in column order. Each picked row gets the lowest lane that is
free at its column, and its template fetch is sent at once. A lane is busy for the 8 pixels of one patch row and is
free again from the column after it. The fetch takes 5 cycles to reach the lane, so a row must be decided no later
than 15 cycles (``LEAD`` less the fetch) after its start column has passed the early view.

A row is dropped, with its patch for the frame, in each of these cases:

- no lane is free at its column,
- it is decided too late for its lead, because more hits lay ahead of it in the scan than the lead covers,
- its start column has not been forwarded when the scan passes its window, which happens when a camera's next line
  comes before the previous row of the patch has been stored, and the hit is left over when the scan ends,
- the next line of any camera starts before the scan has reached it,
- its camera starts a new frame before the patch's last row,
- the completion-queue guard below is full.

Every dropped patch is counted once at the lane-overflow counter (space 1, 0x01), and its rows already accepted are
stored but never sent. While every patch lies inside the lines and frames sent, no pixel line pattern loses a patch
without a count, and no minimum spacing between lines of one camera is needed for correct results. Lines that come
closer than the plan needs only cost patches.

The completion-queue guard counts, for each prediction SRAM, the rows that have been accepted but not yet taken from its
completion queue. A row is accepted only while that count is below ``CQ_DEPTH + 4*LANES`` (21 at four lanes), because
every lane can hold three accepted rows in its template queue and one more in its output register besides the queue
itself. An evenly loaded band at four lanes peaks at 17 rows (commit 9f9aec2), so a bound of one row per lane would drop
rows of it. The guard matters only on short lines of one camera that come faster than a memory can store their rows. The
queue stores one row every 2 cycles, so a line of ``L`` cycles stores at most ``L / 2`` rows in each prediction SRAM,
and rows beyond that are dropped and counted.

Fetches leave the scheduler at most one a cycle, so a template bank never gets two lane reads in one cycle. A
capture write waits for a cycle in which its bank has no lane read. Each lane keeps the fetched rows in a queue of
three, each row tagged with its line and start column, and the head row starts on its column.

A lane takes 8 pixels of one row. For each pixel it forms the residual ``r = pixel - {T, 2'b00}`` (signed 11 bits) and
the products ``r*gx``, ``r*gy``, ``r`` and ``r*r`` over two stages. The first multiplies the residual by the signed
high nibble and the unsigned low nibble of each gradient, and the second adds the two halves and registers the
products. The next stage adds them into four accumulators, with a select that restarts them on the row's first
pixel, and nothing else is in that stage. At the
row's end the lane hands the four row sums, the slot and the row number to its SRAM's completion queue. The sums are
28 bits wide, which holds 64 pixels of the largest products (``|r*gx|`` below 2^17, ``r*r`` below 2^20) with room
to spare.

Template store and capture
--------------------------

Slot ``s`` keeps its template in bank ``s % 4`` at address ``(s / 4) * 8 + row``. A row holds 8 pixels, each with
intensity ``T = I[9:2]`` and signed 8-bit gradients.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - SRAM
     - Bits
     - Field
   * - 256x128
     - ``[8j+7:8j]``
     - T of pixel j (j = 0 to 7)
   * - 256x128
     - ``[64+8j+7:64+8j]``
     - gx of pixel j
   * - 256x64
     - ``[8j+7:8j]``
     - gy of pixel j

A capture engine takes the 10x10 window of rows ``top - 1`` to ``top + 8`` and columns ``left - 1`` to ``left + 8``,
and computes ``gx = (I(x+1,y) - I(x-1,y)) >>> 3`` and ``gy = (I(x,y+1) - I(x,y-1)) >>> 3`` for the inner 8x8 pixels.
It writes each template row as soon as its three window rows have passed, and sums the moments a, b and c. When the
window is done, it writes the slot word (the capture's prediction fields, the moments, the top row's timestamp and
zero sums) and sends a capture complete with the same word through the measurement FIFO. There are two engines, and
the filter keeps at most two captures outstanding. A window that leaves the active image, or whose line ``top - 1``
comes in a frame that started with its camera disabled, completes at once with a zero template and zero moments, so
every capture returns a capture complete. So does a request that an engine takes while its camera's enable bit is
low, because the filter's frame number for a disabled camera goes stale and the window could wait four frames.
The exception is an ``fclk`` reset. While the filter's reset flag is high, both engines drop their captures and go
idle, so no capture complete from before the reset reaches the filter and both engines are free for its first
requests. The rows already written for a dropped window stay unused until the slot is captured again.

Sums unit
---------

Each prediction SRAM has a completion queue. The queue drains one entry every two cycles by read-modify-write. The word
is read in cycle t, the SRAM's output is registered in t+1, the row sums are added in t+2 and the word is written back
in t+3, so three reads and their three writes overlap and keep the drain rate. The queue has priority over every other
access to its SRAM, which come in this order: prediction writes, capture word writes, the scheduler's column refresh
reads and the sender's reads. A read of a word whose write-back is still pending waits for it. This never happens at
full line length, because a slot's next row comes a line later. The depth is ``CQ_DEPTH = 64 - 256/LANES + LANES + 1``
entries, 5 at four lanes, derived in `Budgets`_. Row 0's entry writes its sums and the top row's timestamp in place of
adding them, so a patch never starts from an earlier patch's sums. Each stored row forwards the slot's prediction fields
to the scheduler for the next row's column.

After the eighth row is stored, the slot's bit is set in the done mask. The sender takes done slots lowest first,
reads the slot word into its output register, clears the bit and pushes the register into the measurement FIFO.
One measurement can therefore wait in the sender's register while the FIFO is full.

At each camera's ``pix_sof`` that starts an enabled frame the sums unit also queues a frame-start entry, which carries
the camera, its new frame number and the timestamp of that frame's row 0. One frame start waits per camera, and a newer
one of the same camera replaces a waiting one. The measurement FIFO's input takes capture completes first, then frame
starts, then the sender's measurements, so no frame start waits behind a backlog of measurements.

Cameras out of step
-------------------

The four cameras run on their own, and the block never assumes that they are in step. Their lines come in any
order, and each camera's frames start whenever that camera's ``pix_sof`` comes. Every camera keeps its own row counter
and 2-bit frame number, which only its own lines move. The frame number is 3 after a ``pclk`` reset and steps at each
``pix_sof`` of that camera, so it counts the frames that the camera has actually sent. Everything on the vision side
is decided per camera: a patch starts at the line whose camera, frame number and row equal the prediction's, a capture
window opens on line ``top - 1`` of the named camera and frame, and a frame-start entry carries that camera's new
frame number. What the other cameras are doing at the time never matters.

Three cases follow from this rule.

- Frames and lines at different phases. Camera 2 may be at row 3 of frame 1 while camera 0 is at row 6, and its
  ``pix_sof`` may come several lines after camera 0's. Nothing changes but the times at which its patches, windows and
  frame starts come.
- A frame that starts late. The camera's frame number still steps only at its ``pix_sof``, so until then it names
  the previous frame.
- A dropped frame. A camera that sends no lines for a frame period does not step its frame number, so from then on
  its numbers lag those of a camera that sent that frame. Its line timestamps show the gap. A prediction that named
  the frame number which the dropped frame would have had is measured in the next frame that the camera sends.

The filter keeps each camera's frame number from that camera's frame-start entries, and every prediction or capture
for a view of camera ``c`` names camera ``c``'s frame number plus one. It takes a frame-start entry only in its idle
loop, after any IMU word that waits, so a frame that starts after the IMU program has been taken is not known to the
prediction round at the end of that program. The round then names that frame itself, and if the patch's top row has
already passed, the patch waits until the frame number comes round four frames later.

For example, take camera 0 at frame 2 and camera 1 at frame 1 after camera 1 dropped a frame. A prediction round
names frame 3 for camera 0's view and frame 2 for camera 1's view, and both patches are measured in the next frame
that each camera sends. A round that named frame 3 for camera 1 as well would find that frame one period later. The
``late_prediction`` and ``tracking`` runs have cameras at different phases and a dropped frame, and ``tracking`` also
a late frame (see `Verification`_).

Filter path
===========

The filter is an error-state Kalman filter of 87 states, 15 for the IMU (orientation, position, velocity and the gyro
and accelerometer biases) and 3 for each of 24 landmarks. Its sequencer runs microcoded programs on two FP32 FMA lanes
and a reciprocal unit, and between programs it waits in an idle loop. The loop takes the next piece of work in this
order: a state-store write from the host, a host command, a landmark initialization, a landmark removal, an IMU word,
and then an entry of the measurement FIFO. A program always runs to its end, so updates are strictly sequential and
an IMU word that arrives during an update waits for it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Program
     - Length in ``fclk`` cycles
   * - IMU word: gyro preintegration, covariance propagation, pose
     - 33,721, and 33,719 in host mode
   * - IMU word that ends with a prediction round
     - 34,683 with no landmark to 49,283 with 24 landmarks in view of four calibrated cameras
   * - Measurement, for each scalar update
     - 2,675 to 2,778

The lengths of an IMU word come from the reference model, which runs the microcode cycle by cycle. The longest round
predicts or captures all 96 views. At 1 kHz an IMU word comes every 900,000 ``fclk`` cycles, so an IMU word takes 3.7%
of the filter's time, and at most 5.5% with a prediction round, which leaves room for about 300 scalar updates between
IMU words. Propagation applies the transition as elementary factors, three covariance elements a pass. The time step is
the configured ``dt``, not the difference of the IMU timestamps, and the timestamp of the IMU word is copied into its
pose.

After an ``fclk`` reset the nominal state is zero but for the identity attitude, and the covariance is zero but for
the diagonal of the IMU states.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - IMU states
     - Error-state indices
     - Initial variance
   * - attitude
     - 0 to 2
     - 1e-4 rad^2
   * - position
     - 3 to 5
     - 1e-6 m^2
   * - velocity
     - 6 to 8
     - 1e-2 m^2/s^2
   * - gyro bias
     - 9 to 11
     - 1e-6 rad^2/s^2
   * - accelerometer bias
     - 12 to 14
     - 1e-3 m^2/s^4

In what follows ``R`` is the nominal attitude as a body-to-world rotation, ``[s]x`` the cross-product matrix of a vector
``s``, and ``w`` and ``f`` are the IMU word's rates and accelerations less the bias estimates.

The attitude error ``theta`` is in the body frame, so the true attitude is ``R (I + [theta]x)``. After each scalar
update the filter folds it into the quaternion as ``q * (1, theta/2)``, takes one Newton step towards unit norm and
clears it. The other error states add to their nominal states.

Each IMU word moves the nominal state by one Euler step, ``p += vel dt`` with the old velocity,
``vel += (R f - (0, 0, g)) dt`` and ``q = q * (1, w dt/2)`` with the same normalization. Propagation then applies the
first-order transition ``F = I + A dt``. ``A`` holds ``-[w]x`` for attitude on attitude, ``-I`` for attitude on gyro
bias, ``I`` for position on velocity, ``-R [f]x`` for velocity on attitude and ``-R`` for velocity on accelerometer
bias, with ``R`` taken before the step. The elementary factors are applied positions first, then velocities, then
attitudes, so the attitude block differs from ``I - [w dt]x`` by terms of order ``(w dt)^2``.

A landmark at ``L`` lies at ``m = R' (L - p)`` in the body frame and at ``x`` in the camera (Lobelia-VIO interface,
section State store). With ``R_c`` the camera's rotation, let ``J_col = (fx / x2) [1, 0, -x0/x2] R_c`` and
``J_row = (fy / x2) [0, 1, -x1/x2] R_c``. ``H_col`` is then ``J_col [m]x`` on the attitude, ``-J_col R'`` on the
position and ``J_col R'`` on the landmark, and ``H_row`` is the same with ``J_row``.

The innovation of the first update is ``(u0 - u) + (b/a) (v0 - v) - y1/4``, and that of the second
``(v0 - v) - y2/4``. Here ``u0 = left + 3.5`` and ``v0 = top + 3.5`` come from the entry, and ``u`` and ``v`` are
projected from the present state. The factor -1/4 appears because each gradient is a quarter of the intensity slope,
so a patch displaced by ``d`` pixels gives sums of about ``-4 [[a, b], [b, c]] d``.

Arithmetic
----------

FP32 arithmetic rounds to nearest even. Subnormal inputs and results are flushed to zero with their sign kept. A
fused multiply-add computes ``a*b + c`` with one rounding. The reciprocal starts from a table seed and takes two Newton
steps, each defined exactly in the reference model, which applies the same rules throughout.

Measurement update
------------------

A measurement gives up to two scalar updates, one for each offset of the patch. The 2x2 information matrix of the
offset, ``[[a, b], [b, c]]``, is not diagonal, so the sequencer first decorrelates it with its LDL' factor. Applying
column and row as two independent updates would shrink the covariance along a diagonal edge, a direction that the
patch never observed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Updates
   * - ``a != 0``
     - First ``y1 = S_rgx / a`` with variance ``s2 / a`` and ``H1 = H_col + (b/a) H_row``. Then
       ``y2 = (S_rgy - (b/a) S_rgx) / (c - b*b/a)`` with variance ``s2 / (c - b*b/a)`` and ``H2 = H_row``, skipped when
       ``c - b*b/a`` is below the near-zero threshold.
   * - ``a == 0``
     - The first update is skipped. The second uses ``y = S_rgy / c`` with variance ``s2 / c``, and is skipped too when
       ``c`` is below the threshold.

Here ``s2`` is the configured measurement variance. Without the second case a template with no horizontal gradient
(horizontal stripes, or a window outside the image) would divide by zero and fill the covariance with infinities.
Each skipped update is counted. H keeps its 9 non-zeros in both updates.

Before the updates the filter checks the entry. A measurement whose generation differs from the view's present
generation is discarded as stale. A measurement of a view whose landmark is not initialized, and a landmark that
projects behind the camera (nearer than the configured minimum depth), are discarded too. The generation is checked
first, so an entry that fails both checks counts as stale (space 2, 0x01). Each update projects the landmark again, so
the second update is linearized after the first has been applied. The counters are listed in the Lobelia-VIO interface,
section Register map.

Update budget
-------------

One scalar update must finish within 3,000 ``fclk`` cycles. The covariance upper triangle is packed in pairs aligned
to even columns. Row ``i`` then needs ``ceil((87 - 2*floor(i/2)) / 2)`` words, 1,979 in all, against 1,914 for the
densest packing.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - FMAs
     - Cycles on two lanes
   * - P*H' (9 columns, read as aligned pairs)
     - 783
     - 450
   * - S = H*P*H' + R, and 1/S
     - 9 and the reciprocal
     - 30
   * - K = P*H'/S
     - 87
     - 44
   * - P = P - K*(P*H')' over the triangle
     - 3,828
     - 1,979
   * - x = x + K*r
     - 87
     - 44
   * - pipeline fill and drain, 5 phases
     -
     - 60
   * - Total
     -
     - about 2,610

This estimate left a margin of about 390 cycles. In the filter's unit bench a scalar update takes 2,675 to 2,778 cycles,
so the measured margin is 222 cycles, 7% of the limit. The rank-1 step reads one covariance word and writes one back
every cycle. The row operand ``(P*H')_i`` is held in a register, and because pairs are aligned to even columns, the two
column gains of a word come from one word of the state store. With the densest packing, 967 of the 1,914 words would
straddle two gain words, and the update would take about 3,450 cycles. Covariance words are interleaved over the eight
banks by address, and the read-to-write latency is not a multiple of eight, so the read and the write of one cycle never
meet in one single-port bank. The testbench prints ``FIGURE update_cycles N`` for the longest update of its workload
run, and the limit is 3,000.

Views and predictions
---------------------

The first IMU word after reset, and then every 8th (the prediction period, space 2 register 0x16), ends with a
prediction round over the 96 views. The round visits each view once, starting at the view after the last one given
a capture request and wrapping from view 95 to view 0 (after reset it starts at view 0). For view ``v`` (landmark
``v / 4``, camera ``v % 4``) the round does the following.

- If the landmark is not initialized and the view has a template, the view is retired.
- If the view's capture is outstanding, it is left alone.
- If the view was predicted in one of the last three rounds and its measurement has not come back, it is left alone,
  so a lost measurement costs at most three rounds.
- Otherwise the landmark is projected into the camera with the camera's calibration. A landmark nearer than the
  minimum depth, or whose patch centre lies outside columns 4.5 to 1274.5 or rows 4.5 to 1018.5, is skipped, so that
  the patch and its capture window stay inside the image.
- A view with a usable template gets a prediction. A view without one gets a capture request, but only while fewer
  than two captures are outstanding.

Every command names the view's generation and the camera's next frame, which the filter knows from that camera's
frame-start entries. A command therefore waits at most about one frame for its patch, unless the camera's frame started
while the round ran (see `Cameras out of step`_) or the camera is disabled, whose frames send no frame-start entry.
A prediction for a disabled camera can then wait up to four frames, while a capture for it completes as soon as an
engine takes it. A capture complete makes the template usable unless its moments a and c are both zero, which is what
a window outside the image, in a disabled frame or of a disabled camera returns. Such a view is left alone for the
next three rounds, as if it had been predicted, and is captured again after that. Since each round starts after the
last view given a capture, the two captures go to the views without a usable template in turn, and no group of views
can take them in every round: however many views the disabled cameras have, they never keep the enabled ones from
being captured and tracked. With camera 0 disabled, eight
landmarks that only camera 0 sees (views 0, 4, ..., 28) and a ninth that only camera 1 sees (view 33), for example,
rounds 1 to 4 ask for camera 0's views two at a time, all complete at once, and round 5 captures view 33.

Landmarks
---------

Landmarks are initialized by the host. It writes the landmark's position to the landmark staging words of the state
store through the state-store window, and then writes the landmark's number with bit 15 set to space 2 register 0x15.
The filter copies the position into the landmark's three states, clears the landmark's rows and columns of the
covariance, and sets their diagonal to the configured landmark variance. It also toggles the generation of the
landmark's four views and marks them as having no template, so the views are captured afresh and measurements from
the landmark's previous use are discarded as stale. A write of the number with bit 15 clear removes the landmark,
and the next prediction round retires its views.

State store
-----------

The state store is two 128x64 SRAMs, interleaved by address bit 0. A word holds two FP32 values, the first in bits
[31:0]. The host reaches every word through the state-store window of space 2, and the word map is given in the
Lobelia-VIO interface, section State store. Host writes are taken by the sequencer only in its idle loop, so a program
never sees a value change under it. Configuration writes go the same way, into the configuration words of the state
store, and a program uses the values committed before it starts.

Pose queue
----------

Each IMU program writes its pose into the pose history SRAM, a queue of 64 slots of four words, in which up to 62
poses wait. A reader moves the oldest pose into the history's output register, and the pose transmitter takes it
into its output register, or into its skid register while ``pose_ready`` is low, so with the port stalled 64 poses
wait behind the one offered. A pose pushed while 62 wait in the SRAM drops the oldest of them, the third oldest
waiting pose, and counts it (space 2, 0x05). The filter therefore never waits for ``pose_ready``, and a stalled
receiver delays neither the IMU port nor the updates.

Host mode
---------

The host can issue commands and read the measurement FIFO's entries through space 2. Host mode (register 0x1B bit 0)
stops the filter's own predictions and updates, so that a test can drive every command from the ring. In host mode
the filter still consumes frame-start entries, and every other entry is held in a one-entry read-back buffer until
the host has read it. Outside host mode the host may only command the candidate slots 96 to 127, and their entries
are held for read-back in the same way. The registers and their rules are given in the Lobelia-VIO interface, section
Host commands and read-back.

Resets in the filter
--------------------

A ``pclk`` reset raises the vision-in-reset flag in the filter. While it is high the filter sends no command, and the
commands of a prediction round are lost. The filter clears the template, capture and wait flags of every view, takes
both captures as ended and returns every camera's frame number to 3. After the release, the next prediction rounds
capture every view of an initialized landmark again.

An ``fclk`` reset runs the reset program once the synchronized reset is released. It clears the state store, which
includes the calibration and the landmark positions, sets the attitude to identity and the covariance to zero except
the initial variances of the IMU states, and writes the configuration defaults. No landmark is initialized, the pose
queue is empty, and the space 2 registers return to their reset values, with host mode off. The host must write the
calibration and initialize the landmarks again.

Crossings and resets
====================

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Crossing
     - Scheme
     - Bound
   * - Measurement FIFO, ``pclk`` to ``fclk``, 8 x 256 bits and a head register
     - Gray pointers through 3-flop synchronizers, the entry moved into the head register by the synchronized
       pointer
     - 0.85 ns
   * - Command FIFO, ``fclk`` to ``pclk``, 8 x 64 bits and a head register
     - same
     - 0.85 ns
   * - Register requests, ``rclk`` to ``pclk`` and ``fclk``, and their replies
     - 4-phase request and acknowledge, data held while the request is up and copied into destination flops
     - 0.986 ns
   * - Resets
     - 3-flop synchronizers into ``pclk`` and ``fclk``, 2 into ``rclk``
     - 1.0 ns from the pin
   * - ``scan_en`` into each OCC
     - synchronizer in the fast domain
     - 1.0 ns

The pointer bound is the shorter source period (``pclk``) less the 80 ps skew and 30 ps uncertainty, 0.876 ns, rounded
down to 0.85 ns for both FIFOs, so that no two bits of one Gray pointer can pass each other. A bound equal to the
period would let them do so once launch skew is counted. Every crossing keeps its ``set_max_delay
-ignore_clock_latency`` bound, with the hold side false, in every mode.

Each FIFO holds 8 entries in flops on the write clock and one more in a head register on the read clock, 9 in all.
The reader moves the oldest entry into the head register once the synchronized write pointer shows it, so the
crossing ends on that register and an entry reaches the reader one read-clock cycle later. A frozen or resetting
reader drops the head entry and sees the FIFO empty. With the sender's register, up to ten measurements can have
left their slots on the vision side while the filter takes none, and the read-back buffer holds one more at the
pins. In the same way the register bridge copies the held address and data into flops of the destination domain on
the synchronized request, so ``reg_valid`` comes one destination cycle later and no crossing path ends deep in the
destination's logic.

Measurement FIFO entries carry ``[243:0]`` the slot word fields, ``[250:244]`` the slot, ``[252:251]`` the kind (0
measurement, 1 capture complete, 2 frame start) and ``[255:253]`` zero. A frame start carries only the camera, the
new frame number and the timestamp of that frame's row 0, in the slot word's fields, with slot 0. Command FIFO
entries carry ``[1:0]`` the kind (0 prediction, 1 capture request, 2 retire), ``[8:2]`` the slot, ``[44:9]`` the
prediction fields (slot word ``[35:0]``) and ``[63:45]`` zero. Predictions, capture requests and measurements carry
the slot's generation and the camera's frame number, and a measurement carries the whole slot word, so the filter
gets the top row's timestamp with the sums. Both formats can be seen from the ring in host mode, and the Lobelia-VIO
interface gives them in full.

Reset of one domain
-------------------

Functional flops use a synchronous reset taken from their domain's reset synchronizer, because ASAP7's scan flops have
no asynchronous reset. Only the synchronizer flops reset asynchronously, and they stay out of the scan chains. In test
mode the synchronized reset follows its pin, so that the tester controls it.

A reset of one domain alone returns that domain to its reset state, and its ports accept nothing while it lasts. The
handshake outputs ``imu_ready``, ``pose_valid`` and ``ring_out_valid`` are gated by the synchronized reset, which
asserts asynchronously, so they fall with the pin. What each reset does to the other domains is given in the
Lobelia-VIO interface, section Reset of one domain.

Each FIFO end has a reset handshake, so that the live side only ever sees synchronized changes.

1. The resetting side raises its reset request and holds its pointer unchanged.
2. The request is synchronized into the live clock. The live side freezes its end, clears its own pointer, and raises
   its acknowledge. While frozen, the live reader sees the FIFO empty and the live writer sees it full.
3. The acknowledge is synchronized back, and only then does the resetting side clear its pointer.
4. Once released, the resetting side drops its request. The live side unfreezes three of its cycles later, when the
   fall has passed its synchronizer, and drops its acknowledge a cycle after that. The resetting side unfreezes only
   when the fallen acknowledge has come back through its own synchronizer, so the live side unfreezes first.

A freeze asserted asynchronously in the live domain was rejected. It can reach the empty flag and the pointer
increment by different paths within one cycle, so that a pop moves the pointer without taking the data and skips an
entry. The handshake takes about ten cycles of the two fast clocks, well inside the 40 ns that every reset pin is held.

A ``pclk`` reset empties every slot, and the filter, told through a synchronized flag, captures and predicts again (see
`Resets in the filter`_). An ``fclk`` reset restores the initial state and covariance and retires every slot on the
vision side through the same kind of flag. An ``rclk`` reset ends a register request cleanly, because the destination
drops its acknowledge when the request falls. Configuration registers live in the domain that uses them, so a ring reset
does not disturb tracking.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 18 8 16 8

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Domain
   * - Templates, intensity and gx
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - pclk
   * - Templates, gy
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - pclk
   * - Predictions and sums, one 256-bit word per slot
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - pclk
   * - Covariance upper triangle, 1,979 words of 2,048
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - fclk
   * - State, landmarks, P*H', gains, calibration, configuration (words 0 to 244 of 256)
     - fakeram7_128x64
     - 2
     - 16.72 x 21.6
     - fclk
   * - Pose history, 64 poses of 4 words
     - fakeram_256x64
     - 1
     - 16.72 x 42.0
     - fclk

The 21 macros cover 18,582 um2. All are single-port. Read data comes 218 ps after the clock, with 50 ps of setup and
hold, and is undefined in every cycle but the one after a read. The kit gives a typical timing view only, so every
macro carries a 10% derate, and all SRAM timing and power figures are estimates. Every macro sits behind a wrapper
of our own. The kit ships no simulation model for two of the four kinds, so we use behavioral models of our own for all
four, with the kit's pin names. Pins lie on the left edge in M4, so every macro faces a channel wide enough for about
five hold buffers on each input.

Clocks and test
===============

Each fast domain's OCC sits next to its clock pin and is the root of that domain's tree. In ``func`` it passes the
functional clock through a pulse gate (an integrated clock-gating cell) and a clock mux. In ``shift`` it passes
``sclk``. In ``capture``, after ``scan_en`` falls, the OCC synchronizes the fall into its fast domain, waits 16 more
fast cycles, and if ``test_domain`` selects it, opens the pulse gate for exactly two functional pulses. The pulse gate
sits ahead of the mux, and the mux changes only while both of its inputs are held low, so neither handoff makes a
runt pulse. The ``rclk`` domain gets ``sclk`` through a test mux in test mode, and captures on a single ``sclk`` pulse
when ``test_domain`` selects it.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - Item
     - Target
     - Measured by
   * - Insertion delay, ``pclk`` and ``fclk``, through the OCC, func and capture
     - 350 ps mean at SS, within 325 to 375 ps
     - own script
   * - Skew at each domain's registers
     - 80 ps at every corner
     - own script
   * - Uncertainty, setup
     - 30 ps ``pclk``, 33 ps ``fclk``, 300 ps ``rclk`` and ``sclk``
     - constraints, sign-off
   * - Uncertainty, hold
     - 8 ps
     - constraints, sign-off
   * - OCV
     - 5% early and late, 10% on the SRAMs
     - constraints, sign-off

Clock gates sit on each lane, each capture engine, each FMA lane, the reciprocal and the pose transmitter, which are
the plan's gate sites. Each lane also gates the three entries of its template queue. The vision core therefore has
18 gates at four lanes: one for each lane, twelve for the template queues and one for each capture engine. The
scheduler's slot state and the completion-queue entries load through enables (commit d389ea0). Every gate has its
test enable on ``scan_en``. LVT is the base flavor for flops and clock buffers, and SLVT cells make at most 35% of all
cells.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``pclk``, ``fclk``, ``rclk``
   * - ``shift``
     - 1
     - 1
     - ``sclk`` only, into every domain
   * - ``capture``
     - 1
     - 0
     - ``pclk``, ``fclk`` and ``sclk``

The modes are selected by case analysis. In ``func`` and ``capture`` ``scan_en`` is held low. In ``shift`` it is an
``sclk`` input like ``scan_in`` and ``test_mode``, with the tester's window of 0 to 4.5 ns after the edge (see `Test
protocol`_), counted from the mean ``sclk`` arrival at the registers. Every scan-enable pin and every clock-gate test
pin therefore has its setup and hold checks against ``sclk``. A change of ``scan_en`` settles at all of them within
the ``sclk`` period in which the tester makes it, and never reaches a flop before the edge that launched it.

The two OCC synchronizers are the only places where ``scan_en`` is taken asynchronously, on ``pclk`` or ``fclk``.
There its path is bounded like a crossing, at 1.0 ns with no hold check. The timer counts that bound from the
``sclk`` edge, so it includes the tester's 4.5 ns window and is missed by about that much. The OCC itself only needs
the fall to arrive after the ``sclk`` edge that launched it. It then waits 16 fast cycles after its synchronizer (at
least 15.8 ns), longer than one ``sclk`` period, so the fall has reached every flop before the first capture pulse.

Scan
----

There are 16 chains of equal length, within one flop, stitched by placement after global placement. A chain passes
from one domain's tree to another through a lockup latch, and no chain ends on a synchronizer's first stage.
``scan_en`` gets its own buffer tree, and the scan outputs are held at 0 while ``test_mode`` is low. Every
functional flop becomes a scan flop, except those of the OCCs and the synchronizer stages. The routed netlist has
27,902 scan flops, 1,743 or 1,744 to a chain.

Test protocol
-------------

The tester runs ``sclk`` at 10 ns with a 50% duty cycle. It changes ``scan_in`` and ``scan_en`` within 4.5 ns after a
rising edge of ``sclk`` and strobes ``scan_out`` in the last 4.5 ns before the next rising edge. ``test_mode`` is high
and ``test_domain`` is fixed for the whole of a pattern, and the reset pins are held high unless the pattern drives
them. ``pclk`` and ``fclk`` run at their functional periods through capture, and may run or stop in shift.

The rule for every pattern is that ``sclk`` stays low for at least three ``sclk`` periods after either edge of
``scan_en``. The OCC's mux switches while ``sclk`` is low, and a pulse that came during the switch could be cut short.

Shift moves every scan flop along its chain, whatever its domain, so no register keeps its content and no functional
transfer (ring, IMU, pose or pixel) is defined in test mode. While a domain's reset pin is high, its handshake outputs
show whatever the chains hold. Because the reset synchronizers are bypassed, a pin held low keeps ``imu_ready``,
``pose_valid`` or ``ring_out_valid`` low through shift and capture, and a capture with the pin low loads its domain's
reset state. A capture may follow another without a shift between them, since the chains move only on ``sclk``
edges. After test mode the block must be reset on all three pins before it is used again.

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 44

   * - Phase
     - ``scan_en``
     - ``sclk``
     - What happens
   * - load
     - 1
     - one pulse per bit
     - the chains shift in the pattern and shift out the last response
   * - capture, ``pclk`` or ``fclk``
     - 0
     - low for at least 30 ns
     - the selected OCC gives two pulses about 22 fast cycles after the fall (under 25 ns at ``fclk``)
   * - capture, ``rclk``
     - 0
     - low for 30 ns, one pulse, then low
     - the ``rclk`` domain captures on the pulse
   * - return to shift
     - 1
     - low for at least 30 ns after the rise
     - the OCCs turn their muxes back to ``sclk``

A ``pclk`` pattern then looks like this, with ``pclk_tree`` at a flop clock pin of the domain.

.. code-block:: text

              load        capture                                                      load
   scan_en    ''''''''''\___________________________________/'''''''''''''''''''''''''''''''''''''''
   sclk       _/'\_/'\_____________________________________________________________________/'\_/'\_
   pclk       /\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\/\
   pclk_tree  _/'\_/'\______________________/\/\___________________________________________/'\_/'\_
                        |<------ at least 30 ns ----->|     |<------ at least 30 ns ----->|

Only one domain pulses in a pattern, because ``test_domain`` selects one OCC, and the tester holds ``sclk`` low through
an at-speed capture. Every capture-mode timing exception between domains cites this rule. A short netlist simulation
of each OCC shows exactly two full-period pulses per capture, with no runt pulse at either handoff, at a flop clock pin
in its domain.

Budgets
=======

Stage budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Budget
     - Derivation
   * - ``pclk`` stage at SS
     - 986 ps less 30 ps uncertainty, about 35 ps of OCV on the clock branches, 85 ps scan-flop clock-to-output, 25 ps
       setup and about 40 ps OCV on the data leaves about 770 ps for logic and wire.
   * - Template read
     - 218 ps plus the 10% derate is 240 ps, registered at each bank. The bank select and lane distribution take the
       next cycle.
   * - Accumulate
     - The products are registered first. The 28-bit add with its restart select then fits in one cycle, under 300 ps
       at SS.
   * - FMA
     - Five stages at 1,111 ps. Stage 1 reduces the partial products to four carry-save rows with the addend aligned.
       Stage 2 compresses them and adds the low 36 bits with and without a carry in. Stage 3 adds the high bits,
       selects the magnitude and counts the leading zeros. Stages 4 and 5 normalize and round. Placed slack of both
       lanes at SS on ideal clocks is +74 ps (commit 2dbd16b).
   * - Pose and IMU ports
     - 1,111 ps less 555 ps output delay and 33 ps uncertainty leaves 523 ps. Counted from the clock pin, 350 ps of it
       is insertion delay and about 85 ps clock-to-output, so under 100 ps remain from flop to pin, and the output and
       ready flops are placed at their pins.
   * - Pixel input
     - 986 ps less 395 ps input delay, 30 ps uncertainty and 25 ps setup leaves about 530 ps from pin to the input
       registers, which sit at the pins.
   * - Ring and scan ports
     - 10 ns less 4.5 ns and 0.3 ns uncertainty leaves 5.2 ns on every ring and scan path.

Completion queue depth
----------------------

In one line at most 64 rows complete on one prediction SRAM, one for each of its slots. Rows arrive at up to
``LANES`` every 8 cycles, and the queue drains one entry every 2 cycles, which is 4 every 8 cycles. Taken as an even
flow, the 64 arrivals take ``512 / LANES`` cycles, during which ``256 / LANES`` entries drain, so the queue peaks at
``64 - 256/LANES``. The arrivals are not even, though. When patches share a start column, all ``LANES`` lanes finish
in the same cycle, so a whole group of ``LANES`` entries can land before the drain catches up, and one more entry sits
in the read-modify-write while they do. The depth is therefore ``64 - 256/LANES + LANES + 1``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ``LANES``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Depth
     - 5
     - 19
     - 29
     - 36
     - 41

At four lanes the rows arrive no faster than the queue drains, so the even-flow term is zero and the depth is ``LANES +
1``, 5 entries. With lines of full length a slot's next row comes at least one line later, long after its entry has
drained, so one slot never has two entries in a queue. Short lines of one camera can bring rows faster than an SRAM
stores them, and the completion-queue guard of `Scheduler and lanes`_ then drops rows, counted, rather than let the
queue overflow.

Area and outline
----------------

The outline is an L, a bounding box of width W and height H with a notch of 0.4 W by 0.45 H, so the core is 0.82 W H.
It was fixed at RTL freeze from the freeze synthesis (run synth_03 of the RTL frozen at commit 45d30be), which
gives 15,936 um2 of cells and 18,582 um2 for the 21 macros, 34,518 um2 in all. At the starting utilization of 53% the
core needs about 65,130 um2, so for a square box W = sqrt(65,130 / 0.82), about 281.8 um. A margin of 1.08 um on each
side, rounded up to whole 1.08 um rows and sites, gives the frozen box of 284.04 um by 284.04 um (80,680 um2) and a
notch of 113.40 um by 127.44 um. The core over the L is then 65,005 um2 and its starting utilization 53.1%.

The box, margin and notch are fixed values in the block's flow settings. The floorplan only reports the utilization
that the synthesized netlist gives in them, so another synthesis setting or a tool update moves no pin, strap or
macro. The plan's estimate of 10,800 um2 of cells gave about 260 um.

Power grid and IR drop
----------------------

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh, fed at points 40 um
apart as the SoC's bumps would be. The static IR drop limit is 3% of 0.63 V, 18.9 mV on each rail, at SS.

The SoC's drop from its supply to the block's feed points adds to the block's own, so the SoC's budget is shared
between the two levels. The block is flat and takes its 3% from the feed points to the cell rails. The SoC keeps the
rest of its budget for the package, bumps and upper grid. The SRAMs are taken at 1.0 mW each and the 256x128 at 1.8
mW, 24.2 mW for the 21 macros or about 38 mA per rail at 0.63 V. These are estimates, and so is every drop figure
that rests on them. Sign-off adds them to each SRAM's Liberty power at the workload's activity, so in run
signoff_03 the SRAMs drew 3.6 to 4.7 mW each, 81 mW of the block's 110 mW.

The M1 and M2 rails follow the rows. M5 straps, 0.216 um wide, come in VDD and VSS pairs every 5.4 um and also
cross the SRAMs' M4 supply pins. M6 straps, 0.288 um wide, come every 10.8 um. M6 and M8 both run horizontally and
never cross, so stacked vias join every M5 strap to every M8 line that it crosses. The M8 lines, 2 um wide and 10.8
um apart for each net, lie halfway between the M6 straps, where the stacks' landings on M6 keep clear of them. M9
lines, 2 um wide, come every 20 um for each net, so that each bump of the 40 um grid lands on a line of its net, and
each net's bump grid is placed to leave at most 26 um of core beyond its outermost bumps. 2 um is the kit's widest
M8 and M9.

The pitches come from where the drop sat. On the first grid with stacks (run grid_01), an estimate that set groups of
layers to zero resistance put about a fifth of the drop at the worst point in the rails and their stacks up to M5,
a third in the M5 to M8 stacks and the rest in the mesh. Halving the M5 pitch, widening the mesh and centring the
bump grid brought the estimate to 2.0% on VDD and 1.7% on VSS with the SRAMs at their workload power (run grid_02),
and sign-off read 1.14% and 1.66% on the layout of grid_01 (run signoff_04). On the current layout, with the grid of
grid_02, sign-off reads 1.80% on VDD and 1.81% on VSS (run signoff_06).

Floorplan
=========

The outline is an L whose bounding box, fixed at RTL freeze, is 284.04 um square (`Area and outline`_). The notch at
the upper right, 113.40 um wide and 127.44 um high (40% of the width and 45% of the height, rounded up to whole rows),
is taken by the aggregator and is blocked for placement and routing. Every other coordinate is derived from the
bounding box in the floorplan script, and objects are found by query.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Region
     - Box (fractions of width and height)
     - Contents
   * - F, filter
     - x 0 to 0.31, full height
     - Pose and IMU pin registers along the left edge. Covariance banks in two stacks of four (168 um tall), pins
       facing a shared channel that holds the bank registers and both FMA lanes. Sequencer and reciprocal above the
       stacks. State SRAMs and pose history near the pose port, the pose history's pins facing west into the pin
       strip (run place_07).
   * - V, vision
     - x 0.31 to 1.0 below the notch, and x 0.31 to 0.6 beside it
     - Pixel input at the notch's inner corner, where ``pclk`` and the pixels enter. Template banks as four 132.5 um
       columns (256x128 above 256x64, with a 6.48 um routing gap between them) standing on the bottom edge, pins
       facing west, each bank's registers held in the channel its pins face by a placement region; the first column
       faces east, into the channel it shares with the second (runs place_07 and place_09). Lanes between the
       template row and the corner. Scheduler, capture engines and the two prediction SRAMs at the corner.
   * - Crossings
     - on the F and V border at mid-height
     - Both FIFOs and the handshake endpoints.
   * - Ring and test
     - bottom edge, x 0 to 0.31
     - Ring node, test control, ``rclk`` reset synchronizer. ``sclk`` runs from here to both OCCs.

All eight covariance banks stay in region F, so the read-modify-write never turns the inner corner. Template banks
are registered at their pins, so the bank select is the only path that crosses region V.

Wires that cross a template column can run horizontally over its SRAMs only on M6, between the straps. Each column
therefore has a gap of 6.48 um between its two SRAMs, kept free of standard cells by a soft placement blockage, where
M2 and M4 cross too. Each bank's read registers are held to the channel in front of its pins, so that no bank's own
nets cross another column. With both, two netlists of the frozen RTL packed differently route with no global-route
overflow and no router marker over a template column (run place_09).

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Edge
     - Pins
     - Layers
   * - notch inner edges
     - ``pclk``, ``prst_n``, the pixel bus
     - the layers of each edge's direction
   * - left
     - ``fclk``, ``frst_n``, IMU and pose ports
     - M4 and M6
   * - bottom, x 0 to 0.31
     - ``rclk``, ``rrst_n``, ``sclk``, ring, scan and test pins
     - M5 and M7

Clocking
--------

The ``pclk`` OCC sits at the notch's inner corner next to the pixel input, and the ``fclk`` OCC on the left edge next
to its pin. Each OCC is its domain's root, and the tree is built to 350 ps of insertion at SS with LVT buffers. The
``rclk`` test mux sits with the ring node at the bottom edge, and ``sclk`` runs from the bottom edge to both OCCs.

Known risks
===========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Answer
   * - Template read spends 218 ps before the bank select
     - output register at each bank, select in the next cycle
   * - Covariance read-modify-write across the inner corner
     - all eight banks and both FMA lanes in region F
   * - OCC mux and pulse gate eat into the 350 ps insertion
     - OCC next to the clock pin, LVT clock buffers, tree built to the target
   * - Lane accumulate in one cycle
     - products registered first, the accumulator and its restart select alone in their stage
   * - Scalar updates cannot overlap
     - sequential updates of 2,675 to 2,778 cycles against the limit of 3,000, measured by the testbench

Verification
============

The reference model comes before the RTL, and the self-checking testbench is written from this specification and the
Lobelia-VIO interface, independently of the RTL. It drives the block only through its pins. The directed runs put
the filter into host mode, issue every command through the ring and read the measurement entries back, and the
``workload`` runs with host mode off. Each run is chosen by name. A run starts its stream only when space 2 register
0x07 bit 2 shows the filter idle, once after reset and again after the set-up writes, because the reference model
applies those writes to an idle filter.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``workload``
     - Sustained traffic on all four cameras and the IMU. Poses, measurement timestamps and the filter state match the
       model, and ``FIGURE update_cycles`` is at most 3,000. It also gives the activity for power.
   * - ``reset_pclk``, ``reset_fclk``, ``reset_rclk``
     - Each domain reset alone in mid-traffic, with the measurement FIFO empty and full. No handshake completes after
       the pin falls, no FIFO entry is taken twice, and a transfer in the first cycle after the reset ends is taken.
       After the ``rclk`` reset the run plays ``masked_crowd`` from reset: camera 0 is disabled with eight views
       (landmarks 0 to 7) ahead of view 33 (landmark 8, camera 1 only). Each round starts after the last view given a
       capture, so view 33 is captured once camera 0's views have had theirs, and measured, though camera 0's views
       come back after their wait. The ``reset_pclk`` run ends with a capture complete that the filter did not
       request: the host queues a capture of view slot 9 in host mode and clears host mode before its window's rows
       come. Space 2 0x0A must then read exactly 1, nothing is held for read-back, and the stale and discard counts
       stay as they were. The ``reset_fclk`` run starts with an ``fclk`` reset while one capture engine is inside its
       window and the other waits for its frame. Neither capture returns, and two captures queued after the release
       complete in the frame they name.
   * - ``late_prediction``
     - A prediction that arrives while the readout is above its top row waits for the frame it names. Camera 1 runs
       behind camera 0 and drops a frame, so its prediction for frame 2 is measured in the next frame that it sends.
       The run then plays three scenarios of the camera enable mask, each from reset. In ``masked_capture`` camera 2's
       frame 1 starts with its enable bit low, so a capture whose window lies there completes at once with a zero
       template and zero moments, and a prediction of that slot into a later, enabled frame returns the sums of the
       raw pixels. A third capture, taken by an engine while the bit is low, completes at once though its window lies
       in the enabled frame 2. In ``masked_frames`` the mask is written in mid-frame: a frame that starts enabled measures its
       patches after the bit is cleared, and one that starts disabled starts none after the bit is set again. In
       ``masked_tracking`` the filter runs with camera 0 disabled. The captures of camera 0's views complete at once
       with zero moments and wait three rounds, so landmark 2, which only camera 1 sees, is captured in the next round
       and measured. The fourth mask scenario, ``masked_crowd``, follows the ``reset_rclk`` run.
   * - ``dense_band``
     - 48 slots of one prediction SRAM in one band, every pixel under exactly ``LANES`` patches. No drop, and every sum
       equals the model's.
   * - ``retire_queued``
     - Slots 20 to 31 fill the read-back buffer, the measurement FIFO and the sender's register, and slot 31 keeps
       its done bit. Slot 23, queued in the FIFO, and slot 31 are retired and captured again. Slot 23's old
       measurement is delivered as stale, and slot 31's is never sent.
   * - ``lane_overflow``
     - More patches over a pixel than lanes, also with two patch rows that start in one column. The extra patches are
       dropped and counted, and the one dropped is the row in the highest column. The run then plays
       ``window_columns`` from reset, in which a patch row is the only hit of its scan window, once in each of the
       window's eight columns, and then two rows share a window three and five columns in. Every row is measured.
   * - ``stalls``
     - Backpressure on the pose port, and a read-back stall that fills the measurement FIFO with slots 60 to 72.
       Slots 71 and 72 keep their done bits, so a prediction over unsent sums is discarded and counted, and when
       their frame number comes round they are not started and are counted. Poses under ``pose_ready`` stalls
       are neither lost nor repeated. The drop from a full pose queue is shown by the pose queue's own unit bench.
   * - ``ring``
     - Every register through the ring, reads and writes, 32-bit configuration values, host commands, the read-back
       buffer and the scratch register. After the reset and again after the reset that ends test mode, every register
       of the three spaces that has a reset value reads it, the configuration values and space 2's window address
       (0x10) among them. Then test mode with the reset pins low: a load, captures for ``fclk``,
       ``pclk`` and no domain, and an unload through the longest chain, after which ``scan_out`` must be known. One
       ``fclk`` capture runs with ``frst_n`` high from the domain's reset state and takes exactly one offered IMU
       word. After a reset, a ring access in every space and one IMU word and its pose show that the block works again.
       While the filter waits with no work, space 2 0x07 reads 0x0004 at each of 20 reads, after the reset program and
       after an IMU program.
   * - ``zero_a_capture``
     - A template with no horizontal gradient and a window outside the image. The first update is skipped and the
       second matches the model. Two scenarios with horizontal stripes follow, in which every template has a = 0, and
       each skipped update must be counted (space 2, 0x02).
   * - ``tracking``
     - The workload's loop for seven frames with the cameras out of step (frames at different phases, one frame
       started late and one dropped), other configuration values and IMU words that move the leading bit of each rate
       and acceleration, so that the views measured first are predicted and measured again. The near-zero threshold
       lies between the views' row moments, so two views skip their second update, and a second landmark projects
       outside the image, so the rounds skip its views. Poses, commands and the filter state match the model, and a
       command that names another camera's frame changes them.

The same scenarios, but for the three of the camera enable mask, also run at the vision core's boundary in a bench of the
vision core alone, together with ``back_to_back``. That scenario sends the dense band on one camera with 8 cycles
between lines, so a line's hits must be planned while the previous line streams. The vision core's bench runs at
every ``LANES`` from 4 to 8. It also plays two bands of full 1,280-pixel lines in which all 128 slots start in
groups of ``LANES`` patches to a column, eight columns apart, so that the scan must pick one hit a cycle, and in the
second band all lanes end their rows together into one prediction SRAM's completion queue. Every slot must come back
with the model's sums and none may be dropped. The filter core's bench compares poses and commands with the model bit
for bit.

The model's own test ``dr4`` applies a diagonal-edge template and shows that the decorrelated updates leave the
covariance along the edge unchanged.

=========================
Lobelia-VIO interface
=========================

Lobelia-VIO tracks the headset's pose from four rolling-shutter cameras and an IMU. Pixels stream in on ``pclk``
from the camera aggregator, IMU words come in and poses go out on ``fclk``, and a daisy-chained register ring on
``rclk`` configures and observes the block. The four clocks are mutually asynchronous. This document gives what is
seen at the pins and in the registers, which is what the testbench checks. How the block works inside is in the
Lobelia-VIO specification.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Clock
     - Frequency
     - Source
     - Domain
   * - ``pclk``
     - 1,014 MHz
     - camera aggregator
     - pixel input, patch scheduler, matcher lanes, template store and capture, sums unit
   * - ``fclk``
     - 900 MHz
     - SoC PLL
     - filter, IMU port, pose port
   * - ``rclk``
     - 100 MHz
     - SoC
     - register ring node
   * - ``sclk``
     - 100 MHz
     - tester
     - scan shift in every domain, and capture in the ``rclk`` domain

Every reset pin is active low and is asserted asynchronously. Each one feeds a synchronizer in its own domain, with
three flops in ``pclk`` and ``fclk`` and two in ``rclk``, so the domain leaves reset in step with its clock.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Reset
     - Domain
     - Release
   * - ``prst_n``
     - ``pclk``
     - The synchronized reset falls as the pin falls. It rises at the third rising edge of ``pclk`` after the pin
       rises, and the first pixel word is taken at the fourth.
   * - ``frst_n``
     - ``fclk``
     - As for ``prst_n``, counted in ``fclk`` edges. ``imu_ready`` can first be high after the third edge, so the
       first IMU word is taken at the fourth.
   * - ``rrst_n``
     - ``rclk``
     - The synchronized reset rises at the second rising edge of ``rclk`` after the pin rises, and the first ring word
       is taken at the third.

The edge counts assume that the pin does not rise within a flop's setup and hold window of a clock edge. When it
does, the release can come one edge later. Each reset pin must stay low for at least 40 ns, so that the reset
handshakes of the crossings (see `Reset of one domain`_) finish before the release. The three resets may be released
in any order. In test mode (``test_mode`` high) the synchronizers are bypassed and each domain's reset follows its
pin.

Ports
=====

Input budgets are the latest arrival of the data after the clock edge, and output budgets the time that the receiver
needs before the next edge. Both count from the mean arrival of the clock at the domain's registers, and every minimum
is 0 ps. ``pclk`` and ``fclk`` reach their registers 350 ps after their pins in function and capture, which matches the
aggregator's own clock tree.

.. list-table::
   :header-rows: 1
   :widths: 16 7 6 10 17 44

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``pclk``
     - 1
     - in
     -
     - 350 ps insertion
     - pixel clock
   * - ``prst_n``
     - 1
     - in
     - async
     - 1.0 ns to synchronizer
     - ``pclk`` domain reset
   * - ``pix_valid``
     - 1
     - in
     - ``pclk``
     - in 395 ps
     - word present this cycle
   * - ``pix_data``
     - 10
     - in
     - ``pclk``
     - in 395 ps
     - pixel intensity, or a timestamp byte in ``pix_data[7:0]``
   * - ``pix_cam``
     - 2
     - in
     - ``pclk``
     - in 395 ps
     - camera of the word (0 to 3)
   * - ``pix_sol``
     - 1
     - in
     - ``pclk``
     - in 395 ps
     - first active pixel of a line
   * - ``pix_eol``
     - 1
     - in
     - ``pclk``
     - in 395 ps
     - last active pixel of a line
   * - ``pix_sof``
     - 1
     - in
     - ``pclk``
     - in 395 ps
     - first active pixel of row 0
   * - ``pix_eof``
     - 1
     - in
     - ``pclk``
     - in 395 ps
     - last active pixel of row 1023
   * - ``pix_ts``
     - 1
     - in
     - ``pclk``
     - in 395 ps
     - the word is a timestamp byte
   * - ``fclk``
     - 1
     - in
     -
     - 350 ps insertion
     - filter clock
   * - ``frst_n``
     - 1
     - in
     - async
     - 1.0 ns to synchronizer
     - ``fclk`` domain reset
   * - ``imu_valid``
     - 1
     - in
     - ``fclk``
     - in 555 ps
     - IMU word offered
   * - ``imu_data``
     - 128
     - in
     - ``fclk``
     - in 555 ps
     - IMU word
   * - ``imu_ready``
     - 1
     - out
     - ``fclk``
     - out 555 ps
     - the block can take a word
   * - ``pose_valid``
     - 1
     - out
     - ``fclk``
     - out 555 ps
     - pose offered
   * - ``pose_data``
     - 256
     - out
     - ``fclk``
     - out 555 ps
     - pose word
   * - ``pose_ready``
     - 1
     - in
     - ``fclk``
     - in 555 ps
     - the receiver can take a pose
   * - ``rclk``
     - 1
     - in
     -
     -
     - register ring clock
   * - ``rrst_n``
     - 1
     - in
     - async
     - 1.0 ns to synchronizer
     - ``rclk`` domain reset
   * - ``ring_in_valid``
     - 1
     - in
     - ``rclk``
     - in 4.5 ns
     - ring word present
   * - ``ring_in_data``
     - 16
     - in
     - ``rclk``
     - in 4.5 ns
     - ring word
   * - ``ring_out_valid``
     - 1
     - out
     - ``rclk``
     - out 4.5 ns
     - ring word present
   * - ``ring_out_data``
     - 16
     - out
     - ``rclk``
     - out 4.5 ns
     - ring word
   * - ``sclk``
     - 1
     - in
     -
     -
     - scan clock
   * - ``scan_en``
     - 1
     - in
     - ``sclk``
     - in 4.5 ns in shift
     - shift when high, capture when low
   * - ``scan_in``
     - 16
     - in
     - ``sclk``
     - in 4.5 ns in shift
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``sclk``
     - out 4.5 ns in shift
     - chain outputs, 0 while ``test_mode`` is low
   * - ``test_mode``
     - 1
     - in
     - static
     - case analysis
     - scan shift and capture
   * - ``test_domain``
     - 2
     - in
     - static
     - case analysis
     - domain that captures: 0 ``pclk``, 1 ``fclk``, 2 ``rclk``, 3 none

In function, ``test_mode`` and ``scan_en`` are held low and ``sclk`` may be stopped. The reset budgets bound the path
from the pin to the first flop of its synchronizer. Every port is timed against a ``BUFx4_ASAP7_75t_R`` driver and a
10 fF load. There is no port on a divided clock.

Pixel port
==========

A word is taken at every rising edge of ``pclk`` at which ``pix_valid`` is high. There is no backpressure, so the
block takes every word that the aggregator sends while ``pclk`` is out of reset.

Each camera's line comes as one unbroken run of its own words in consecutive cycles, all with the same ``pix_cam``:

1. four timestamp words, with ``pix_ts`` high and ``pix_data[7:0]`` holding one byte of the line's 32-bit timestamp,
   least significant byte first (``pix_data[9:8]`` is ignored),
2. the line's 1,280 active pixels, with ``pix_ts`` low. The first carries ``pix_sol`` and the last ``pix_eol``. The
   first pixel of row 0 also carries ``pix_sof``, and the last pixel of row 1023 also ``pix_eof``.

Cycles with ``pix_valid`` low come only between lines. Lines of the four cameras may come in any order, and a line may
directly follow another. In operation each line takes a slot of 1,625 cycles, but the block does not rely on the line
length, the frame height or the blanking, so a test may use short lines and frames (such as 64 columns, 12 rows
and 4 blank cycles after each line). For example, a line of camera 2 with timestamp 0x0012D687 starts with the words
0x087, 0x0D6, 0x012 and 0x000, each with ``pix_cam`` = 2 and ``pix_ts`` high.

Rows count from ``pix_sof`` (0 to 1023) and columns from ``pix_sol`` (0 to 1279). Each camera has a 2-bit frame
number, which is 3 after a ``pclk`` reset and steps at each of that camera's ``pix_sof``, so the first frame after
reset is frame 0. A camera's pixels before its first ``pix_sof`` after reset are ignored. The timestamp bytes are
collected at all times, and the last four before a line's first pixel are that line's timestamp. A line's row is
never inferred from its timestamp.

Timestamps are 32 bits at 1 us per LSB, in pixel lines, IMU words and poses alike.

IMU port
========

A word is transferred at a rising edge of ``fclk`` at which ``imu_valid`` and ``imu_ready`` are both high. Once
``imu_valid`` is high, the sender keeps it high and ``imu_data`` unchanged until the transfer. ``imu_ready`` does not
depend on ``imu_valid`` in the same cycle, and it is low while the filter cannot take a word, for example while the
pose port is stalled. The link carries 1,000 words a second in operation, and a test may send them faster, since
``imu_ready`` paces them.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Format
   * - ``[15:0]``
     - gyro x
     - signed, 2^-12 rad/s per LSB
   * - ``[31:16]``
     - gyro y
     - signed, 2^-12 rad/s per LSB
   * - ``[47:32]``
     - gyro z
     - signed, 2^-12 rad/s per LSB
   * - ``[63:48]``
     - accel x
     - signed, 2^-11 m/s^2 per LSB
   * - ``[79:64]``
     - accel y
     - signed, 2^-11 m/s^2 per LSB
   * - ``[95:80]``
     - accel z
     - signed, 2^-11 m/s^2 per LSB
   * - ``[127:96]``
     - timestamp
     - 1 us per LSB

Pose port
=========

A pose is transferred at a rising edge of ``fclk`` at which ``pose_valid`` and ``pose_ready`` are both high. Once
``pose_valid`` is high, it stays high and ``pose_data`` stays unchanged until the transfer. The block sends exactly one
pose for every IMU word it takes, in the order of the IMU words, unless an ``fclk`` reset cuts it off. A pose held by
a low ``pose_ready`` stops the filter from taking further IMU words, so a stall on this port backs up into
``imu_ready`` and never drops a pose or an IMU word. ``pose_data`` is undefined while ``pose_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Format
   * - ``[31:0]``
     - qw
     - FP32, orientation quaternion, scalar part
   * - ``[63:32]``
     - qx
     - FP32
   * - ``[95:64]``
     - qy
     - FP32
   * - ``[127:96]``
     - qz
     - FP32
   * - ``[159:128]``
     - px
     - FP32, metres
   * - ``[191:160]``
     - py
     - FP32, metres
   * - ``[223:192]``
     - pz
     - FP32, metres
   * - ``[255:224]``
     - timestamp
     - timestamp of the IMU word that produced the pose

FP32 values are IEEE 754 single precision, rounded to nearest even, with subnormal results flushed to zero and their
sign kept.

Register ring
=============

The ring is a daisy chain of 16-bit words with a valid bit. The block's node registers every word at entry and at exit.
A packet is two words in consecutive cycles with the valid bit high, a header followed by a data word. The master sends
one packet at a time and waits for its response before it sends the next.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Header bits
     - Field
     - Meaning
   * - ``[15:12]``
     - hop count
     - number of nodes still to pass before the addressed one
   * - ``[11]``
     - write
     - 1 write, 0 read
   * - ``[10]``
     - response
     - 0 request, 1 response
   * - ``[9:8]``
     - space
     - 0 ring node (``rclk``), 1 vision (``pclk``), 2 filter (``fclk``), 3 reserved
   * - ``[7:0]``
     - address
     - register address in the space

The node takes a request whose hop count is 0. It forwards every other packet, a request with its hop count less one
and a response unchanged, and a forwarded word appears at ``ring_out`` two ``rclk`` cycles after it was at
``ring_in``. A taken request is answered with a response packet whose header is the request's with the response bit
set and the hop count 0, and whose data word holds the read data, or the written data for a write. The data word of a
read request is ignored.

The response leaves within 16 ``rclk`` cycles of the request's data word, unless the addressed domain is in reset
(see `Reset of one domain`_). For example, a read of the identity register of the first node sends 0x0000 and then
any data word, and gets back 0x0400 and 0x4C56. A write of 0x0005 to the vision space's camera enable mask of the
second node, enabling cameras 0 and 2, sends 0x1910 and 0x0005. The first node forwards it as 0x0910 and 0x0005, and
the second answers with 0x0D10 and 0x0005.

A taken header that is not followed by a valid word in the next cycle is dropped, and no response is sent.

Register map
============

Every register is 16 bits wide. A read of an address that is not listed returns 0x0000, and a write to it or to a
read-only register changes nothing. Both are answered as usual. Space 3 behaves the same way at every address. A
register's reset value is set by its own domain's reset alone.

A register write in the ``pclk`` or ``fclk`` space takes effect at one clock edge of that domain. A read returns the
value that the register held just before that edge, so a counter that steps at the same edge is read before it steps.

Counters count up to 0xFFFF and hold there. They are cleared only by their domain's reset.

Space 0, ring node (``rclk``)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Address
     - Access
     - Reset
     - Register
   * - 0x00
     - RO
     - 0x4C56
     - identity
   * - 0x01
     - RW
     - 0x0000
     - scratch, for checking the ring

Space 1, vision (``pclk``)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Address
     - Access
     - Reset
     - Register
   * - 0x00
     - RO
     - ``LANES``
     - number of matcher lanes (6 as planned)
   * - 0x01
     - RO
     - 0x0000
     - lane-overflow drops: patches dropped for the frame because a row found no free lane
   * - 0x02
     - RO
     - 0x0000
     - slot-busy drops: patches not started because the slot's previous measurement had not left
   * - 0x03
     - RO
     - 0x0000
     - discarded predictions
   * - 0x04
     - RO
     - 0x0000
     - capture completes sent to the filter
   * - 0x05
     - RO
     - 0x0000
     - measurements sent to the filter
   * - 0x10
     - RW
     - 0x000F
     - camera enable mask, bit n for camera n (bits 15:4 read 0)

A camera's enable bit is sampled at each of its ``pix_sof``. Through a frame that starts with the bit low, none of that
camera's patches starts, and a capture whose window lies in that frame completes at once with a zero template and zero
moments. Rows, frame numbers and timestamps are kept as usual. A patch never spans two frames, so a change of the mask
cuts no patch.

Space 2, filter (``fclk``)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Address
     - Access
     - Reset
     - Register
   * - 0x00
     - RO
     - 0x0000
     - scalar updates done
   * - 0x01
     - RO
     - 0x0000
     - measurements discarded as stale
   * - 0x02
     - RO
     - 0x0000
     - scalar updates skipped because their information was near zero
   * - 0x03
     - RO
     - 0x0000
     - longest scalar update since reset, in ``fclk`` cycles
   * - 0x04
     - RO
     - 0x0000
     - poses sent
   * - 0x20 to 0x3F
     - RW
     -
     - configuration values, FP32, as pairs of registers

Addresses 0x05 to 0x0F are kept for further status and read 0x0000.

Configuration value n (n = 0 to 15) occupies address 0x20 + 2n for its low half and 0x21 + 2n for its high half. Each
value has its own staging register for the low half. A write to the low address loads the staging register, and a
write to the high address commits the high half together with the staged low half in one edge. A read of either
address returns the committed value's half, never the staged one. The filter samples its configuration at the start of
every program, so no program sees a half-written value. A value is written low half first, then high half. Writing
only the high half commits it with whatever low half was staged last, which after an ``fclk`` reset is the low half
of the reset value.

The configuration values themselves are not yet defined. They will cover the measurement variance, the near-zero
threshold of the measurement decorrelation, the gyro and accelerometer noise, gravity and the camera intrinsics (fx, fy,
cx, cy), and their order, reset values and units will be given with them.

Reset of one domain
===================

Any one domain can be reset while the other two keep running. No port accepts a transfer while the logic behind it is
in reset. ``imu_ready``, ``pose_valid`` and ``ring_out_valid`` are gated by their domain's synchronized reset, so they
fall as the reset pin falls, not one clock later, and no handshake completes at any edge after the pin falls. Every
FIFO and handshake that crosses into the resetting domain is cleared at both ends, and the live end freezes first. A
reader at the live end then sees the FIFO empty and a writer sees it full, until the reset has been released on both
sides. The freeze and its release pass through synchronizers into the live clock, so the live side only ever sees
synchronized changes.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - The resetting domain
     - The domains that keep running
   * - ``prst_n``
     - Every slot is emptied, the done mask, completion queues and captures are cleared, lanes go idle, frame numbers
       return to 3 and the space 1 counters to 0. The camera enable mask returns to 0x000F. Pixel words are ignored
       until the release.
     - The filter sees no measurement and cannot send commands while the reset lasts. Entries of both FIFOs are lost.
       Told through a synchronized flag, the filter takes every capture as lost and captures and predicts its slots
       again after the release. IMU words and poses keep flowing. A ring request to space 1 waits (see below).
   * - ``frst_n``
     - The filter returns to its initial state and covariance, the space 2 counters and configuration to their reset
       values. ``imu_ready`` and ``pose_valid`` fall with the pin, and a pose that was offered is withdrawn and never
       sent.
     - The vision side retires every slot, abandons captures under way and sends nothing to the filter while the flag
       is high, and takes no command. Its counters and the camera enable mask are kept. A ring request to space 2
       waits.
   * - ``rrst_n``
     - The ring node returns to idle and the scratch register to 0x0000. ``ring_out_valid`` falls with the pin, and
       words in the node and a response under way are lost.
     - A register request under way is abandoned. The destination drops its acknowledge when the request falls, so
       the access is done at most once. Tracking and configuration are not disturbed.

A ring request to a space whose domain is in reset waits and is carried out when that domain's reset ends. If the
reset began during the access, the access is repeated after it, so a write lands in the freshly reset register and a
read returns the value after reset. The response then leaves as usual. The master repeats any request whose response
was lost to an ``rclk`` reset.

A transfer offered in the first cycle after a reset ends is taken, as `Clocks and resets`_ gives the edges. A pixel
line that starts at the fourth ``pclk`` edge after ``prst_n`` rises is processed in full, and its camera's frame
count starts at its first ``pix_sof``.

Where requests meet
===================

Most resources of the block serve one request a cycle. The table gives, for every place where two requests can meet on
one address or resource, which one goes first, or that the order is free because either outcome is the same at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests
     - Outcome
     - Covered by
   * - A capture write and a lane read on one template bank
     - The lane read goes first and the capture write waits for a cycle in which its bank has no read. A capture writes
       the template of a retired slot, whose patch has ended, so the wait changes no data.
     - ``dense_band``, ``zero_a_capture``
   * - Two lane reads on one template bank
     - The scheduler places each lane's template read ahead of the lane's first pixel, so a bank serves at most one
       read a cycle and no patch is dropped for a bank.
     - ``dense_band``
   * - Two capture writes on one template bank
     - The capture engine with the lower number goes first.
     - ``zero_a_capture``
   * - A prediction write and a completion queue store on one slot word
     - The queue store goes first, because the completion queue has priority over every other access to its
       prediction memory. A slot with stored rows still queued is accumulating, so the prediction is discarded and
       counted (space 1, 0x03), and the word keeps its sums.
     - ``late_prediction``, ``stalls``
   * - A prediction and a slot whose done bit is set
     - The prediction is discarded and counted (space 1, 0x03). The header and the slot word stay as they were, and
       the sums are sent as measured.
     - ``stalls``
   * - A prediction and a capture under way on the same slot
     - The prediction is discarded and counted (space 1, 0x03).
     - ``zero_a_capture``
   * - Other accesses to one prediction memory (scheduler column reads, the sender's reads, capture moment writes,
       prediction writes)
     - Each waits while the completion queue uses the port. Their order among each other is free. A prediction takes
       effect in the slot header and the slot word together, so a line is never planned from half of it.
     - ``workload``, ``dense_band``
   * - A ring write and the filter's use of a configuration register
     - A program uses the values committed before its start. A commit at the very edge at which a program starts is
       used from the next program on.
     - ``ring``
   * - A covariance read and write in one bank
     - They do not meet. The sequencer steps the covariance words one address a cycle, interleaved over eight banks,
       and its read-to-write latency is not a multiple of eight, so the read and write of one cycle use different
       banks. If a stall would bring them together, the write goes first and the read waits one cycle. Every program
       drains its writes before the next one reads.
     - ``workload``
   * - A retire and a queued measurement of the same slot
     - The retire clears the slot's done bit, so a measurement still waiting for the sender is never sent. One that the
       sender is moving in the same cycle may go either way, and one already in the measurement FIFO is delivered. The
       filter discards both of these as stale, because it has retired the slot. Rows of the slot still in a completion
       queue are stored and never sent.
     - ``retire_queued``
   * - A retire and a capture under way on the same slot
     - The capture goes on and returns its capture complete.
     - ``retire_queued``
   * - A capture request for a slot that is being tracked
     - The request retires the slot first, as a retire command would, and then captures.
     - ``retire_queued``
   * - A third capture request while both engines are busy
     - It waits at the head of the command FIFO, and the commands behind it wait too. The filter keeps at most two
       captures outstanding, so this does not happen in operation.
     - ``zero_a_capture``
   * - The sender and a capture complete on the measurement FIFO
     - The capture complete goes first and the sender waits. Its done slots stay in the done mask, so nothing is lost.
       With the FIFO full, both wait.
     - ``zero_a_capture``, ``stalls``
   * - Two capture completes on the measurement FIFO
     - The capture engine with the lower number goes first.
     - ``zero_a_capture``
   * - Two done slots at the sender
     - The order is free. The bench matches measurements by slot, generation and frame.
     - ``workload``
   * - A patch that starts while its slot's previous measurement is still waiting
     - The new patch is not started and is counted (space 1, 0x02).
     - ``stalls``
   * - A patch row and a full set of busy lanes
     - The patch is dropped for the frame and counted once (space 1, 0x01). Its rows already queued are stored, and no
       measurement of it is sent. The slot can be predicted again once those rows are stored.
     - ``lane_overflow``
   * - An IMU word and a measurement both waiting at the filter
     - The filter finishes the program under way, then takes the IMU word first, so the pose is not delayed by an
       update.
     - ``workload``
   * - A camera enable write and that camera's ``pix_sof`` at one edge
     - The frame uses the old mask.
     - ``ring``
   * - A register read and a counter step at one edge
     - The read returns the value before the step.
     - ``ring``

Commands from the filter
========================

The filter names, in every prediction and capture, a slot, its generation, the camera, the frame number and the
patch's place in the image. A patch starts at the first line after the prediction takes effect whose camera, frame
number and row equal the prediction's camera, frame and top row. A prediction that comes after its top row has begun
in the named frame therefore waits until that frame number comes round again. A prediction stays in force until a new
prediction or a retire replaces it, so the patch is measured again each time its frame number comes round. A capture
uses the window of the first line ``top - 1`` of the named camera and frame after the request is taken, and the same
rule applies.

The filter only predicts patches that lie wholly in the active image, that is with a top row of at most 1016 and with
every row's first column between 0 and 1272. A capture window that leaves the image (rows ``top - 1`` to ``top + 8``,
columns ``left - 1`` to ``left + 8``) completes at once with a zero template and zero moments. The block always takes
the active image as 1280 by 1024, so a test that sends shorter lines or frames must keep its patches and capture
windows inside what it sends, or they never complete.

The filter discards a measurement whose generation differs from the slot's present generation, or whose slot it has
retired, and counts it (space 2, 0x01). It keeps at most two captures outstanding, and a capture complete ends each of
them.

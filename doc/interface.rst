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
     - As for ``prst_n``, counted in ``fclk`` edges. ``imu_ready`` is a flop that is first set at the fourth edge, so
       with ``imu_valid`` held through the reset the first IMU word is taken at the fifth.
   * - ``rrst_n``
     - ``rclk``
     - The synchronized reset rises at the second rising edge of ``rclk`` after the pin rises, and the first ring word
       is taken at the third.

The edge counts assume that the pin does not rise within a flop's setup and hold window of a clock edge. When it
does, the release can come one edge later. Each reset pin must stay low for at least 40 ns, so that the reset
handshakes of the crossings (see `Reset of one domain`_) finish before the release. The three resets may be released
in any order. In test mode (``test_mode`` high) the synchronizers are bypassed and each domain's reset follows its
pin, so a pin held low keeps its domain's handshake outputs low through shift and capture.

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

In function, ``test_mode`` and ``scan_en`` are held low and ``sclk`` may be stopped. In test mode the ring, IMU, pose
and pixel ports carry no transfers, because shift moves every register along its scan chain and its content is lost.
The block must be reset on all three pins before it is used again. The reset budgets bound the path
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
directly follow another, also one of the same camera. In operation each line takes a slot of 1,625 cycles, but the block
does not rely on the line length, the frame height or the blanking, so a test may use short lines and frames (such as 64
columns, 12 rows and 4 blank cycles after each line). For example, a line of camera 2 with timestamp 0x0012D687 starts
with the words 0x087, 0x0D6, 0x012 and 0x000, each with ``pix_cam`` = 2 and ``pix_ts`` high.

Rows count from ``pix_sof`` (0 to 1023) and columns from ``pix_sol`` (0 to 1279). The block reads ``pix_eof`` into
its input register but acts on it nowhere, because the next ``pix_sof`` starts the next frame, so synthesis leaves
the pin unconnected inside. Each camera has a 2-bit frame
number, which is 3 after a ``pclk`` reset and steps at each of that camera's ``pix_sof``, so the first frame after
reset is frame 0. The cameras need not be in step: their frames may start at different times, one may start a frame
late or drop one, and each camera's row and frame number follow its own lines alone (Lobelia-VIO specification,
section Cameras out of step). A camera's pixels before its first ``pix_sof`` after reset are ignored. The timestamp
bytes are collected at all times, and the last four before a line's first pixel are that line's timestamp. A line's
row is never inferred from its timestamp.

Timestamps are 32 bits at 1 us per LSB, in pixel lines, IMU words and poses alike.

Lines need no minimum spacing for correct results, but a line that comes before its plan is ready loses the patches
that could not be planned, and each is counted as a lane-overflow drop (space 1, 0x01). The scheduler sees each word
20 ``pclk`` cycles before the lanes do and picks one patch row a cycle in column order, in windows of eight columns.
A row is planned in time when all of the following hold.

- It is picked no later than 15 cycles after its start column has passed the scheduler, so a line loses rows where
  more rows start at or left of a column than the scan can pick by then.
- For rows 1 to 7, the patch's previous row has been stored in its prediction memory before the scan reaches the
  row's window.
- The next line of any camera has not started before the scan reaches it, and the patch's camera has not started a
  new frame.
- A lane is free at its column, and fewer than ``CQ_DEPTH + 4*LANES`` rows (21 at four lanes) accepted for its
  prediction memory are still waiting to be stored there. A memory stores one row every two cycles, so a line of
  ``L`` cycles stores at most ``L / 2`` rows in each of the two memories.

A test that sends lines of one camera back to back, or many patches within a few columns, must expect these drops.

IMU port
========

A word is transferred at a rising edge of ``fclk`` at which ``imu_valid`` and ``imu_ready`` are both high. Once
``imu_valid`` is high, the sender keeps it high and ``imu_data`` unchanged until the transfer. ``imu_ready`` does not
depend on ``imu_valid`` in the same cycle. The block holds two IMU words, and ``imu_ready`` is low while both are
waiting for the filter, which spends 33,721 ``fclk`` cycles on each word (33,719 in host mode, and up to 49,283 with a
prediction round) and may first finish an update. A stall on the pose port never holds back ``imu_ready``. The link
carries 1,000 words a second in operation, and a test may send them faster, since ``imu_ready`` paces them.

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

The world z axis points up and gravity is (0, 0, -g), with g the configured gravity. The accelerometer measures specific
force, so a level body at rest reads +g on z. Gyro rates are in the body frame, and the filter subtracts its bias
estimates from both.

Pose port
=========

A pose is transferred at a rising edge of ``fclk`` at which ``pose_valid`` and ``pose_ready`` are both high. Once
``pose_valid`` is high, it stays high and ``pose_data`` stays unchanged until the transfer. The filter makes one pose
for every IMU word it takes and never waits for ``pose_ready``. Poses are sent in the order of the IMU words, and up
to 64 of them wait behind the one that is offered, 62 in the pose history and two in the history's output register
and the transmitter's skid register. A pose made while 62 wait in the pose history drops the oldest of those, which
is the third oldest waiting pose, and the drop is counted (space 2, 0x05). Every IMU word's pose is therefore either
sent or counted, unless an ``fclk`` reset cuts it off. For example, 67 IMU words with the port stalled from the start
give two drops, the poses of words 3 and 4 (counting from 0). ``pose_data`` is undefined while ``pose_valid`` is
low.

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

Every register is 16 bits wide. Bits outside a register's listed fields read 0, and writes to them are ignored. A read
of an address that is not listed returns 0x0000, and a write to it or to a read-only register changes nothing. Both are
answered as usual. Space 3 behaves the same way at every address. A register's reset value is set by its own domain's
reset alone.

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
     - 0x0004
     - number of matcher lanes (``LANES``)
   * - 0x01
     - RO
     - 0x0000
     - lane-overflow drops: patches dropped for the frame because a row could not be planned in time, found no free
       lane or found its prediction memory's queue full (see `Pixel port`_)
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

Addresses 0x06 to 0x0F read 0x0000.

A camera's enable bit is sampled at each of its ``pix_sof``. Through a frame that starts with the bit low, none of that
camera's patches starts, a capture whose window lies in that frame completes at once with a zero template and zero
moments, and no frame-start entry is sent. A capture that a capture engine takes while the camera's bit is low also
completes at once with a zero template and zero moments, whatever frame it names. Rows, frame numbers and timestamps are kept as usual. A patch never spans two
frames, so a change of the mask cuts no patch.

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
     - measurements and capture completes discarded as stale, because their generation differs from the view's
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
   * - 0x05
     - RO
     - 0x0000
     - poses dropped from the full pose queue
   * - 0x06
     - RO
     - 0x0000
     - measurements discarded because their landmark is not initialized or lies nearer than the minimum depth, and
       entries of kind 3
   * - 0x07
     - RO
     -
     - bit 0: a state-store write is waiting for the filter. Bit 1: a landmark request is waiting. Bit 2: the filter
       is in its idle loop.
   * - 0x08
     - RO
     - 0x0000
     - initialized landmarks 0 to 15, bit n for landmark n
   * - 0x09
     - RO
     - 0x0000
     - initialized landmarks 16 to 23, in bits 7:0
   * - 0x0A
     - RO
     - 0x0000
     - capture completes that the filter did not request
   * - 0x0B
     - RO
     - 0x0000
     - host commands ignored outside host mode
   * - 0x10
     - RW
     - 0x0000
     - state-store window address, bits 7:0
   * - 0x11 to 0x14
     - RW
     - 0x0000
     - state-store window data, bits [15:0] at 0x11 to bits [63:48] at 0x14. A write to 0x14 commits the word.
   * - 0x15
     - WO
     -
     - landmark request: bits 4:0 the landmark, bit 15 set to initialize it and clear to remove it. Reads 0x0000.
   * - 0x16
     - RW
     - 0x0008
     - prediction period, in IMU words between prediction rounds, bits 7:0 (a write of 0 is taken as 1). A new
       period applies after the next round.
   * - 0x18 to 0x1A
     - RW
     - 0x0000
     - host command, bits [15:0] at 0x18, [31:16] at 0x19 and [44:32] at 0x1A bits 12:0. A write to 0x1A queues it.
   * - 0x1B
     - RW
     - 0x0000
     - bit 0: host mode
   * - 0x1C
     - RO
     - 0x0000
     - bit 0: an entry is held for read-back. Bit 1: a host command is waiting to be sent.
   * - 0x20 to 0x33
     - RW
     - see below
     - configuration values, FP32, as pairs of registers
   * - 0x40 to 0x4F
     - RO
     - 0x0000
     - read-back buffer, bits [15:0] of the held entry at 0x40 to bits [255:240] at 0x4F. A read of 0x4F releases the
       entry.

Every other address reads 0x0000. Register 0x07 shows the filter's state and has no reset value of its own. Bit 2
reads 1 only while the filter is idle with no work waiting.

Configuration value n (n = 0 to 9) occupies address 0x20 + 2n for its low half and 0x21 + 2n for its high half. Each
value has its own staging register for the low half. A write to the low address loads the staging register, and a
write to the high address commits the high half together with the staged low half in one edge. A read of either
address returns the committed value's half, never the staged one. A value is written low half first, then high half.
Writing only the high half commits it with whatever low half was staged last, which after an ``fclk`` reset is the low
half of the reset value.

.. list-table::
   :header-rows: 1
   :widths: 6 14 50 30

   * - n
     - Addresses
     - Value
     - Reset value
   * - 0
     - 0x20, 0x21
     - measurement variance ``s2`` of the decorrelated updates
     - 0x3E800000 (0.25)
   * - 1
     - 0x22, 0x23
     - near-zero threshold of the decorrelation
     - 0x41800000 (16.0)
   * - 2
     - 0x24, 0x25
     - gyro noise, added times ``dt`` to each attitude variance (rad^2/s)
     - 0x358637BD (1e-6)
   * - 3
     - 0x26, 0x27
     - accelerometer noise, added times ``dt`` to each velocity variance (m^2/s^3)
     - 0x3A83126F (1e-3)
   * - 4
     - 0x28, 0x29
     - gravity (m/s^2)
     - 0x411CF5C3 (9.81)
   * - 5
     - 0x2A, 0x2B
     - ``dt``, the time step of one IMU word (s)
     - 0x3A83126F (1e-3)
   * - 6
     - 0x2C, 0x2D
     - gyro bias random walk, added times ``dt`` to each gyro bias variance
     - 0x2EDBE6FF (1e-10)
   * - 7
     - 0x2E, 0x2F
     - accelerometer bias random walk, added times ``dt`` to each accelerometer bias variance
     - 0x322BCC77 (1e-8)
   * - 8
     - 0x30, 0x31
     - initial variance of a landmark's position (m^2)
     - 0x3C23D70A (0.01)
   * - 9
     - 0x32, 0x33
     - minimum depth of a landmark in front of a camera (m)
     - 0x3DCCCCCD (0.1)

A commit is passed to the filter as a state-store write of the value into configuration word n, and the filter takes
it between programs. A program therefore uses the values committed before it started.

State store
-----------

The filter keeps its state, calibration and configuration in a store of 256 words of 64 bits, each holding two FP32
values, the first in bits [31:0]. The host writes a word by setting the window address (0x10) and the four data
registers (0x11 to 0x14), and the write to 0x14 commits it. The filter takes a committed write in its idle loop,
which can be up to one IMU program later, and 0x07 bit 0 reads 1 until then. A configuration commit uses the same
path. A second commit, of either kind, before the first is taken replaces it, so the host must see 0x07 bit 0 read 0
before it commits again. The window registers read back what was written to them, not the store.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Words
     - Contents
   * - 0 to 43
     - P*H' of the update under way
   * - 44 to 88
     - gains of the update under way
   * - 89 to 132
     - nominal state. Error-state index e is in word 89 + e/2, half e%2: position 3 to 5, velocity 6 to 8, gyro bias
       9 to 11, accelerometer bias 12 to 14, and landmark l at 15 + 3l to 17 + 3l (metres, world frame)
   * - 134, 135
     - attitude quaternion (qw, qx) and (qy, qz), body to world
   * - 136 to 140
     - rotation matrix of the attitude, row by row
   * - 144 to 175
     - camera calibration, eight words for camera c from word 144 + 8c
   * - 176 to 185
     - configuration value n in the low half of word 176 + n
   * - 192, 193
     - landmark staging position: (x, y) in word 192 and z in the low half of word 193 (metres, world frame)
   * - 200 to 231
     - scratch of the programs
   * - 232 to 236, 240 to 244
     - measurement rows of the column and row offsets

Other words are not used. The host normally writes only the calibration and the staging words. Configuration words
should be written through 0x20 to 0x33, because a window write changes the value that the programs use but not what
those registers read.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Word
     - Bits [31:0]
     - Bits [63:32]
   * - 144 + 8c
     - fx (pixels)
     - fy (pixels)
   * - 145 + 8c
     - cx (pixels)
     - cy (pixels)
   * - 146 + 8c
     - R00
     - R01
   * - 147 + 8c
     - R02
     - R10
   * - 148 + 8c
     - R11
     - R12
   * - 149 + 8c
     - R20
     - R21
   * - 150 + 8c
     - R22
     - ox (metres)
   * - 151 + 8c
     - oy (metres)
     - oz (metres)

R rotates a vector from the body frame into camera c's frame, and o is the camera's origin in the body frame. A
landmark at L in the world, with the body at position p and attitude R_b, is at ``x = R (R_b' (L - p) - o)`` in the
camera, and appears at column ``u = fx x0/x2 + cx`` and row ``v = fy x1/x2 + cy``. The calibration is zero after an
``fclk`` reset.

To initialize landmark l (0 to 23), the host writes its position to words 192 and 193, waits for 0x07 bit 0 to read
0, and writes ``0x8000 | l`` to 0x15. The filter then sets the landmark's states, clears its covariance rows and
gives them the configured initial variance, toggles the generation of its four views (slots 4l to 4l + 3) and starts
capturing them. A write of ``l`` alone removes the landmark, and its views are retired in the next prediction round.
Landmark numbers 24 to 31 are ignored. 0x07 bit 1 reads 1 until the filter has carried out the request, and 0x08 and
0x09 show the result.

Host commands and read-back
---------------------------

The host issues a command by writing bits [44:0] of a command FIFO entry (see `FIFO entries`_) to 0x18, 0x19 and
0x1A. The write to 0x1A queues it, 0x1C bit 1 reads 1, and the filter pushes it into the command FIFO in its idle
loop. Writes to 0x18 to 0x1A while bit 1 is set change the waiting command, so the host must wait for bit 1 to read 0
before it writes the next one. Outside host mode only commands for the candidate slots 96 to 127 are sent, and any
other is dropped and counted (0x0B).

Host mode is set by writing 1 to 0x1B. In host mode the filter makes no prediction or update of its own. It still takes
IMU words and sends poses, and it still consumes frame-start entries to follow each camera's frame number. Every other
measurement FIFO entry is held for read-back. Outside host mode only the entries of slots 96 to 127 are held. A capture
complete for a capture that the filter requested ends that capture when it is held. A held entry is counted in no
space 2 counter.

The read-back buffer holds one entry. While it is full, 0x1C bit 0 reads 1, and an entry to be held waits at the head of
the measurement FIFO, which then fills behind it. The FIFO holds nine entries and the vision side's sender one more, so
with the buffer full up to eleven entries can have left their slots. A slot that finishes after that keeps its done bit
until there is room. For example, when twelve measurements complete while the host reads nothing and no frame start
comes between them, the first is held, the next ten wait in the FIFO and the sender, and the twelfth slot keeps its done
bit. The host reads the entry at 0x40 to 0x4F in any order, and the read of 0x4F releases it. A frame start or an entry
that the filter applies can pass the filter only when it is at the head of the FIFO, so a full buffer also holds them
back. Meanwhile the filter goes on with IMU words.

FIFO entries
------------

The read-back buffer shows measurement FIFO entries as the vision side sends them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[243:0]``
     - the slot word (see the Lobelia-VIO specification, section Slots). A capture complete carries the new moments,
       the top row's timestamp and zero sums. A frame start carries only the camera in ``[1:0]``, the new frame number
       in ``[3:2]`` and the timestamp of that frame's row 0 in ``[131:100]``.
   * - ``[250:244]``
     - slot (0 for a frame start)
   * - ``[252:251]``
     - kind: 0 measurement, 1 capture complete, 2 frame start
   * - ``[255:253]``
     - zero

A host command uses the lower 45 bits of a command FIFO entry.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[1:0]``
     - kind: 0 prediction, 1 capture request, 2 retire
   * - ``[8:2]``
     - slot
   * - ``[44:9]``
     - prediction fields, equal to slot word ``[35:0]``: camera, frame, generation, top row, left column and drift.
       A retire ignores them.

A capture request names the window's camera, frame, top row and left column, and the new template's generation.

Reset of one domain
===================

Any one domain can be reset while the other two keep running. No port accepts a transfer while the logic behind it is in
reset. ``imu_ready``, ``pose_valid`` and ``ring_out_valid`` are gated by their domain's synchronized reset, so they fall
as the reset pin falls, not one clock later, and no handshake completes at any edge after the pin falls. Every FIFO and
handshake that crosses into the resetting domain is cleared at both ends, and the live end freezes first. A reader at
the live end then sees the FIFO empty and a writer sees it full. The resetting end drops its request at its first edge
out of reset, and the live end unfreezes three of its own cycles later, before the resetting end does. Entries that a
live writer pushes in between wait in the FIFO until the resetting end unfreezes too. The freeze and its release pass
through synchronizers into the live clock, so the live side only ever sees synchronized changes.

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
       The templates and the moments in the slot words are undefined after the reset, so a slot is captured again
       before it is predicted.
     - The filter sees no measurement while the reset lasts, and every command that it or the host issues then is
       lost. Entries of both FIFOs are lost. Told through a synchronized flag, the filter takes every capture as lost,
       forgets every view's template and returns each camera's frame number to 3, and its prediction rounds after the
       release capture and predict the views again. IMU words and poses keep flowing. A ring request to space 1 waits
       (see below).
   * - ``frst_n``
     - The filter returns to its initial state and covariance, and every space 2 register to its reset value, so
       host mode is off. The calibration and the landmarks are cleared, and the host must write them again. Poses in
       the queue, a held read-back entry, a waiting host command, a waiting state-store write and the entries of
       both FIFOs are lost.
       ``imu_ready`` and ``pose_valid`` fall with the pin, and a pose that was offered is withdrawn and never sent.
     - The vision side retires every slot, abandons captures under way and sends nothing to the filter while the flag
       is high, and takes no command. Its counters and the camera enable mask are kept. A ring request to space 2
       waits.
   * - ``rrst_n``
     - The ring node returns to idle and the scratch register to 0x0000. ``ring_out_valid`` falls with the pin, and
       words in the node and a response under way are lost.
     - A register request under way is abandoned. The destination drops its acknowledge when the request falls, so
       the access is done at most once. Tracking and configuration are not disturbed.

A ring request to a space whose domain is in reset waits and is carried out when that domain's reset ends. If the reset
began during the access, the access is repeated after it, so a write lands in the freshly reset register and a read
returns the value after reset. The response then leaves as usual. The master repeats any request whose response was lost
to an ``rclk`` reset. A read of 0x4F and a write of 0x15 or 0x1A in space 2 whose response was lost may have been
carried out, so the master does not simply repeat them.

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
     - The scheduler sends at most one template fetch a cycle, so a bank serves at most one lane read a cycle and no
       patch is dropped for a bank.
     - ``dense_band``
   * - Two capture writes on one template bank
     - The capture engine with the lower number goes first.
     - ``zero_a_capture``
   * - A prediction write and a completion queue store on one slot word
     - The queue store goes first, because the completion queue has priority over every other access to its prediction
       memory. A slot with stored rows still queued is accumulating, so the prediction is discarded and counted (space
       1, 0x03), and the word keeps its sums.
     - ``late_prediction``, ``stalls``
   * - A prediction and a slot whose done bit is set
     - The prediction is discarded and counted (space 1, 0x03). The header and the slot word stay as they were, and the
       sums are sent as measured.
     - ``stalls``
   * - A prediction and a capture under way on the same slot
     - The prediction is discarded and counted (space 1, 0x03).
     - ``zero_a_capture``
   * - Other accesses to one prediction memory (prediction writes, capture word writes, the scheduler's column refresh
       reads, the sender's reads)
     - Each waits while the completion queue uses the port, and among each other they go in the order listed. A read of
       a word whose write-back is still pending waits for it. A prediction takes effect in the slot header and the slot
       word together, so a line is never planned from half of it.
     - ``workload``, ``dense_band``
   * - A prediction for a slot whose row is waiting in the scheduler's current window
     - The row is picked at the column that the slot held when its window was taken; the new column applies from the
       slot's next line. No bench run covers this case.
     - none
   * - A ring write and the filter's use of a configuration register
     - The commit reaches the filter as a state-store write, which it takes in its idle loop. A program uses the values
       taken before its start.
     - ``ring``
   * - Two state-store commits (window or configuration) before the filter takes the first
     - The second replaces the first, and the first is never written. The host waits for 0x07 bit 0 to read 0.
     - ``ring``
   * - A host command waiting and a write to 0x18 to 0x1A
     - The write changes the waiting command. The host waits for 0x1C bit 1 to read 0.
     - ``ring``
   * - A host command and the filter's own commands
     - The host command is sent from the idle loop, between programs, so it never falls inside a prediction round.
       Commands enter the command FIFO in the order they are sent.
     - ``late_prediction``, ``retire_queued``
   * - A covariance read and write in one bank
     - They do not meet. The sequencer steps the covariance words one address a cycle, interleaved over eight banks, and
       its read-to-write latency is not a multiple of eight, so the read and write of one cycle use different banks. If
       a stall would bring them together, the write goes first and the read waits one cycle. Every program drains its
       writes before the next one reads.
     - ``workload``
   * - A retire and a queued measurement of the same slot
     - The retire clears the slot's done bit, so a measurement still waiting for the sender is never sent. One that the
       sender is moving in the same cycle may go either way, and one already in the sender's register or the measurement
       FIFO is delivered. The filter discards both of these as stale, because it has retired the slot. Rows of the slot
       still in a completion queue are stored and never sent.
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
   * - Capture completes, frame starts and the sender on the measurement FIFO
     - Capture completes go first, then frame starts, then the sender. Done slots stay in the done mask, so nothing is
       lost. One frame start waits per camera, and a newer one of the same camera replaces it, so the filter always
       learns the camera's latest frame. With the FIFO full, all wait.
     - ``zero_a_capture``, ``stalls``
   * - An entry to be held and a full read-back buffer
     - The entry waits at the head of the measurement FIFO until the host reads 0x4F, and the entries behind it wait
       too.
     - ``stalls``
   * - Two capture completes on the measurement FIFO
     - A capture request takes engine 0 if it is free, else engine 1. The capture engine with the lower number goes
       first.
     - ``zero_a_capture``
   * - Two done slots at the sender
     - The lower slot goes first.
     - ``stalls``
   * - A patch that starts while its slot's previous measurement is still waiting
     - The new patch is not started and is counted (space 1, 0x02).
     - ``stalls``
   * - A patch row and a full set of busy lanes, or a row that cannot be planned in time or stored (see `Pixel port`_)
     - The patch is dropped for the frame and counted once (space 1, 0x01). Its rows already queued are stored, and no
       measurement of it is sent. The slot can be predicted again once those rows are stored.
     - ``lane_overflow``, ``back_to_back`` (vision core only)
   * - Work waiting at the filter (state-store write, host command, landmark initialization, landmark removal, IMU word,
       measurement FIFO entry)
     - The filter finishes the program under way and then takes the waiting work in the order listed, so an IMU word
       waits for at most the one program under way, and a landmark is initialized before a measurement that waits with
       it.
     - ``workload``
   * - A pose made while 62 poses wait in the pose history
     - The oldest of them, the third oldest waiting pose, is dropped and counted (space 2, 0x05).
     - the pose queue's unit bench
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
rule applies. The filter names the camera's next frame, the one after the latest frame start of that camera it has
consumed, so its commands wait at most about one frame. A frame that starts disabled sends no frame start, so for a
disabled camera the named frame number goes stale and a prediction can wait up to four frames. A capture for a camera
whose bit is low completes at once. A frame start is consumed
only in the filter's idle loop, after an IMU word that waits, so a prediction round names the frame that has just
started when its frame start came after the IMU word was taken. Host commands may name any frame.

The filter's own predictions carry zero drift. It only predicts and captures patches whose centre lies within columns
4.5 to 1274.5 and rows 4.5 to 1018.5, so the top row is 1 to 1015 and the left column 1 to 1271, and the capture window
(rows ``top - 1`` to ``top + 8``, columns ``left - 1`` to ``left + 8``) lies inside the image. A capture window that
leaves the image completes at once with a zero template and zero moments. The block always takes the active image as
1280 by 1024. When a test sends shorter lines or frames, a patch or capture window that does not lie inside what it
sends leaves the sums of every patch and the drop counts undefined.

The filter discards a measurement whose generation differs from the view's present generation (space 2, 0x01), and one
whose landmark is not initialized (space 2, 0x06). It keeps at most two captures outstanding, gives them to the views
without a usable template in turn (each prediction round starts after the last view given a capture), and a capture
complete ends each of them. A capture complete that it did not request is counted (space 2, 0x0A) and ignored.

cts_04: what sets pclk's skew on the layout of commit 62ac806
=============================================================

The project's skew check on the layout of commit 62ac806 (the template columns' bank registers held in their channels
by placement regions, run place_09, and the port buffers kept, run signoff_10) read 75 ps on ``pclk`` at SS and 72 ps
at FF against the limit of 80 ps, where the layout of signoff_06 had read 30 ps and 20 ps; ``fclk`` stayed at 28 ps
and 18 ps. The layout was rebuilt from a fresh clone of commit 298055a with ``make finish THREADS=8`` (build r1); its
own checks gave the same figures as on build so11 of the same commit.

``make clock-spread`` (commit c224a90) ran on that layout with the flow's extraction (``CHECKS_SPEF_SS`` set to the
finishing stage's SPEF; sign-off's parasitics were not at hand), in func at SS without the on-chip-variation derates,
as the skew check counts. Excerpt:

.. code-block:: text

   SPREAD pclk 19507 registers
   EARLY pclk 340.7 ps u_vision.u_template_store.bank_out\[1\]\[2\]$_DFF_P_/CLK
   LATE pclk 407.9 ps u_vision.u_template_store.bank_out\[2\]\[131\]$_DFF_P_/CLK
   BIN pclk 340 to 345 ps: 115
   BIN pclk 345 to 350 ps: 3960
   BIN pclk 350 to 355 ps: 8556
   BIN pclk 355 to 360 ps: 3526
   BIN pclk 360 to 365 ps: 2356
   BIN pclk 365 to 370 ps: 675
   BIN pclk 370 to 375 ps: 158
   BIN pclk 375 to 380 ps: 93
   BIN pclk 385 to 390 ps: 4
   BIN pclk 390 to 395 ps: 12
   BIN pclk 395 to 400 ps: 27
   BIN pclk 405 to 410 ps: 25
   LATE_MODULE pclk over 380 ps: u_vision.u_template_store 68
   SPREAD fclk 8297 registers
   EARLY fclk 350.2 ps u_filter.u_imu_receiver.arrived_word\[31\]$_DFF_P_/CLK
   LATE fclk 378.6 ps u_filter.u_cov_store.read_bank\[1\]$_DFF_P_/CLK

Both ends of pclk's spread are the template store's bank output registers, the ones that the placement regions hold
in the channels: the earliest are column 1's (``bank_out[1]``, 341 ps), and all 68 registers later than 380 ps are
column 2's (``bank_out[2]``, 385 to 408 ps). The other 19,439 pclk registers arrive between 340 and 380 ps, a
spread of some 39 ps. So the skew of 75 ps is that of the channel registers of the third template column, which the
tree reaches about 30 ps later than the rest of the block.

Not read: which leaf buffers drive column 2's channel registers and where they stand. OpenROAD's clock buffers join
no placement group, so a likely mechanism is that the tree's leaf buffers for those registers were legalized outside
the channel and drive long leaf wires into it; that was not checked. Next to try, judged on the clock stage's
figures: leaf buffers of each channel's registers added to that channel's region, or a leaf net of their own driven
from inside the channel. Either changes the layout and needs a new whole run.

The same late sinks explain the views' miss of run views_02: the models' clock insertion is the latest sink (395 ps
on pclk at SS in the model), about 40 ps past the registers' mean of 354 ps.

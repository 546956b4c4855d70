place_02: first full-size placement
===================================

Synthesis gave 123,341 cells, 30,659 of them registers, and 35,112 um2 with macros (16,530 um2 of cells). That is
2.4 times the planned 52,000 instances. It is still within the sign-off bar (the limits plan 104,000 cells and allow
synthesis 1.5 times that), but the plan's estimates and LANES need their owners' decision. At 53% over the L-shaped core the box came out at 284 x 284 um rather than the
planned 260 x 260 um. The floorplan follows the area, so all 21 macros still fit their regions.

The placed design passed the project's placement check (utilization 58.5% over the L, every pin on its edge and
layer, each macro facing a free channel, 16 chains of 1,882 to 1,883 flops). The SLVT share was 11.1% and the
floorplan's utilization 53.5%.

Placed timing at SS with scan flops, OCV and uncertainty, on ideal clocks:

.. code-block:: text

   fclk -804.96  u_filter.u_datapath.u_fma0.subtract_1  ->  u_fma0.magnitude_2[76]   (ripple of 44 full adders)
   pclk -284.60  u_vision.u_sums.g_macro[0].u_words     ->  u_sums.g_macro[0].word[215]
   hold   -6.68  imu_data[91]                           ->  u_filter.u_imu_receiver.arrived_word[91]

The FMA's first-to-second stage holds a 48-bit product sum followed by a 76-bit addition and a three-way select,
about twice an fclk period. Synthesis reported the clock out of reach (FLOW-042 in its log) and relaxed every fclk
path to it, so the other fclk paths are built slower than they need to be until this stage is split. Barring the
kit's full-adder cells in synthesis made it worse (1,108 ps short instead of 959), so the fix is in the RTL. The hold
misses are the pixel, IMU and ring inputs with a minimum delay of 0 against ideal clocks, which hold repair after the
clock tree will take.

========================  ==========
Figure                    place_02
========================  ==========
Cells after placement     126,592
Scan flops                30,545 in 16 chains, 2 lockup latches
Final overflow            0.0995
Setup WNS / TNS (ns)      -0.805 / -168.0
Hold WNS (ns)             -0.007 (ideal clocks)
========================  ==========

Unchecked at this stage: the clock tree, routing, extraction, the fast corner and the test modes' timing.

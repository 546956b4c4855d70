cts_02: insertion on extracted parasitics, and the fixes from the first sign-off timing
========================================================================================

Record signoff_01 showed both fast domains under the insertion window once the routed layout was extracted, although
the tree stage had measured them inside it. We took the same measurement at each stage of one layout, with the
project's insertion check (nominal delays, mean rising arrival at every register behind the controller):

==========================================  ==========  ==========
Parasitics                                  pclk mean   fclk mean
==========================================  ==========  ==========
Placement estimate, platform clock wire     401 ps      338 ps
Global-route estimate                       343 ps      283 ps
Router's own extraction                     315 ps      256 ps
==========================================  ==========  ==========

On the layout of signoff_01, the tree stage's own estimate (clock wires taken on M5, as the flow sets them) read
329 ps and 281 ps, and sign-off's extraction 317 ps and 266 ps, so that estimate runs 12 to 15 ps ahead of
sign-off. The tree stage now measures the mean the same way the check does and adds LVT buffers one at a time
behind each controller's mux (``raise_insertion``) until the mean is within half a buffer of 363 ps, which is the
specification's 350 ps plus that gap. A buffer there moves a whole domain by about 24 ps and leaves skew alone.

The same run took in the fixes that signoff_01 called for: a buffer on every data port and one in front of each
controller, the controller's own flops and the logic between them moved beside the pin and clocked from that
buffer, scan_en released for the electrical repairs, and a hold repair of the scan-data paths under the shift
constraints after the functional repair (2,792 buffers). The RTL had grown meanwhile to 19,507 pclk and 8,297 fclk
registers.

.. code-block:: text

   CHECK clock_insertion_func_ss PASS pclk 345 ps, fclk 347 ps (window 325 to 375 ps)
   CHECK clock_insertion_capture_ss PASS pclk 345 ps, fclk 347 ps (window 325 to 375 ps)
   CHECK clock_skew_func_ss PASS pclk 35 ps, fclk 22 ps (limit 80 ps)
   CHECK clock_skew_func_ff PASS pclk 22 ps, fclk 17 ps (limit 80 ps)
   CHECK clock_skew_capture_ss PASS pclk 35 ps, fclk 22 ps (limit 80 ps)
   CHECK clock_skew_capture_ff PASS pclk 22 ps, fclk 17 ps (limit 80 ps)
   CHECK slvt_share PASS 7.5% (10607 of 141656 cells, limit 35%)

These were read on sign-off's own SS and FF parasitics of the routed layout (the tree stage's estimate was 355 ps
for pclk with one root buffer and 354 ps for fclk with three).

==============================  ==================  ==================
Figure (sign-off parasitics)    signoff_01 layout   cts_02 layout
==============================  ==================  ==================
pclk insertion, SS              317 ps              345 ps
fclk insertion, SS              266 ps              347 ps
pclk / fclk skew, SS            not measured        35 / 22 ps
pclk / fclk skew, FF            not measured        22 / 17 ps
SLVT share                      not measured        7.5%
Routed setup WNS, estimate      +28.3 ps            +27.5 ps
Router markers                  40 (notch)          40 (notch)
Global-route overflow           0                   0
==============================  ==================  ==================

The 13 ps gap is one layout's figure, and the aim should be checked again when the tree or the floorplan changes.
Clock slew at TT is judged by sign-off's clocks check, in record signoff_02.

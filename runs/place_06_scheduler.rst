place_06: vision pipelining and the scheduler's registered picks
================================================================

Between place_05 and this run the RTL changed in ways that moved placed timing: the storage clock gates became load
enables (d389ea0), lanes and the sums unit accumulate in halves with a registered carry (32871be), and the
scheduler registers its window compares and picks from registered column masks (25c89d1). This run is commit
25c89d1 from a clean export, ``make place THREADS=4``, with the flow scripts as committed.

.. code-block:: text

   cells 120447   registers 28016   area 34106.6 um2 (with macros)
   floorplan: cells 15936 um2, macros 18582 um2, box 284.04 x 284.04 um
   fclk  -43.57  u_filter.u_sequencer.pc[0]               ->  u_sequencer.ir[0]
   pclk  -38.25  u_vision.u_scheduler.candidate_column[2] ->  u_scheduler.window_at[7][46]
   hold   -6.67  port inputs against ideal clocks
   CHECK slvt_share PASS 6.4% (8577 of 134680 cells, limit 35%)
   CHECK utilization PASS 53.6% (target 53% within 1.0 points, core 65005 um2)
   CHECK scan_shift PASS 16 chains of 1743 to 1744 flops, 27902 of 27902 scan flops, 0 misses

=======================  =============  =============  =============
Figure                   place_05       32871be        place_06
=======================  =============  =============  =============
Synthesized cells        105,045        113,057        120,447
pclk WNS at SS (ps)      +2.15          -43.75         -38.25
fclk WNS at SS (ps)      +0.54          -53.11         -43.57
Box (um)                 277.56         284            284.04
=======================  =============  =============  =============

Both clocks are within 5% of their periods (49 ps and 56 ps), the placement target, but not met. The same RTL placed
at +20.1 ps (pclk) and +13.1 ps (fclk) with the floorplan and platform changes of the clock-tree work, which were not
yet committed, so placement alone moves these paths by about 60 ps. The fclk path is the sequencer's fetch from the
microcode ROM (a 1,024-word case table read in one cycle); the pclk path is the scheduler's window load from the
picked column. Both are the next RTL work if routing confirms them.

eco_02 and eco_03: the new layout, and scan_en's bound into the clock controllers
=================================================================================

These runs took the mended RTL through the whole flow to the final database, with ``THREADS=6`` (eco_02) and
``THREADS=8`` (eco_03). The RTL mends are the camera enable mask taken at each camera's ``pix_sof``, the scan that
picks one hit every cycle, the lanes' holding register for a row's low halves, the count of the skipped first update
when a = 0 and the idle bit over the whole idle loop. The constraints time ``scan_en`` on ``sclk`` in shift with the
tester's 0 to 4.5 ns, at every scan-enable and clock-gate test pin, setup and hold.

In eco_02 the paths from ``scan_en`` into the two clock controllers' synchronizers were false. The early sign-off on
its placement (``make early``) failed on that:

.. code-block:: text

   FAIL  constrained  25 of 26 items passed, 540 s
         fail crossings/shift: sclk to pclk: no bound on the paths to u_pclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D;
         sclk to fclk: no bound on the paths to u_fclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D

eco_03 bounds those two paths at 1.0 ns with no hold check, as the other crossings are bounded. The bound counts from
the ``sclk`` edge, so it holds the tester's 4.5 ns too and cannot be met. A bound of 5.5 ns would break the limits'
longest ``set_max_delay`` of 1.0 ns, so the miss stands in ``signoff/pending``. The ECO's shift session reads it as
the worst setup slack (-4,391 ps) and leaves it. A timing session of the layout tool on eco_03's final database with
the flow's wire estimates and the shift constraints gave, one corner at a time:

.. code-block:: text

   SS setup to u_pclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D: -4059.8 ps (arrival 5047.3, required 987.5)
   SS setup to u_fclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D: -4021.3 ps (arrival 5006.5, required 985.2)
   FF setup to u_pclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D: -3827.8 ps (arrival 4824.6, required 996.8)
   SS setup +348.8 ps at ring_out_valid (the worst shift end after those two)

==============================  ===============  ===============  ===============
Flow timing after the ECO (ps)  f6df1ab's flow   eco_02           eco_03
==============================  ===============  ===============  ===============
Setup, func, SS                 +32.0            +22.7            +17.5
Hold, func, FF                  +20.8            +20.8            +20.8
Setup, shift, SS                +177             +130             -4,391 (bound)
Hold, shift, FF                 +15.9            +15.7            +15.2
Setup, capture, SS              +19.7            +15.9            +17.5
==============================  ===============  ===============  ===============

The first column is the flow of commit f6df1ab, run again with the old constraints in a build of its own. The
functional setup margin falls by 10 to 15 ps with the new RTL and the new shift repair, and is still met. The shift
ECO inserted 5,512 hold buffers in eco_03, against 5,559 in that run. Routing left no global-route overflow and the
40 router markers at the notch as before. eco_03's layout is the one that ``make`` builds at the commit of the
whole run signoff_18, and its sign-off figures are in that run's record. The design area and the project's own
checks were not read on eco_02.

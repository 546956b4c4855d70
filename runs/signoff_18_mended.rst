signoff_18: the whole sign-off of the mended layout
===================================================

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran at commit 28511ab in the project's checkout, on the build of layout
eco_03 (the flow had run there from an empty ``build/`` folder in runs eco_02 and eco_03, and the stages were not
redone), with 16 GB of swap on the machine. It streamed the GDS, redrew the layout pictures and started the
``signoff run`` at 03:05. The final DEF has md5 a6aca76bfa77d907aa2eaf1ebf2987e8 and the final GDS
f0c62c1e5d4cc43c5e2eae0810390872. An earlier start from a second checkout of the same commit was stopped before its
``signoff run`` began, because that checkout had no lock to compare.

The run took far longer than signoff_17 (2.4 hours), mostly in the gate-level simulation of the final netlist, whose
runs are now longer: ``late_prediction`` plays the camera mask's three scenarios, ``zero_a_capture`` the two stripes
scenarios and ``ring`` the idle reads (bench runs 154 s in all, against 119 s).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 96 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 181 s
   PASS  structure    7 of 7 items passed, 190 s
   PASS  bench        18 of 18 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 597 s
   PASS  placement    4 of 4 items passed, 758 s
   PASS  lvs          7 of 7 items passed, 1244 s
   PASS  grid         7 of 7 items passed, 1785 s
   PASS  rtl          7 of 7 items passed, 5301 s
   PASS  crossings    17 of 17 items passed, 5748 s
   PASS  electrical   19 of 19 items passed, 8908 s
   PASS  parasitics   3 of 3 items passed, 8914 s
   OPEN  slack        63 of 66 items passed, 8937 s
   PASS  corners      14 of 14 items passed, 8948 s
   PASS  power        5 of 5 items passed, 9155 s
   PASS  drc          3 of 3 items passed, 12711 s
   PASS  gatesim      24 of 24 items passed, 13261 s
   PASS  ir           2 of 2 items passed, 14050 s
   PASS  macros       19 of 19 items passed, 14051 s
   OPEN  mutants      1 of 2 items passed, 14788 s
   PASS  exceptions   3 of 3 items passed, 16328 s
   PASS  constrained  26 of 26 items passed, 16332 s
   FAIL  clocks       24 of 27 items passed, 16333 s
   PASS  sdc          35 of 35 items passed, 16334 s

Only the two ends that the ``scan_en`` bound reaches miss in slack, and the mutant check's all-modules draw is open.

.. code-block:: text

   fail setup/shift/SS: -4.4169 ns (at least 0), scan_en to u_pclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D; 2 of 87095 endpoints miss
   fail setup/shift/TT: -4.1924 ns (at least 0), scan_en to u_pclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D; 2 of 87095 endpoints miss
   fail setup/shift/FF: -4.0721 ns (at least 0), scan_en to u_pclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D; 2 of 87095 endpoints miss
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Both stand in ``signoff/pending``. The mutant row still described release 1.0's draw when the run read it (25 of 30,
five survivors). The draw follows the RTL: of its six survivors, 1, 12, 17, 28 and 30 are the five of before, and 2
(``patch_scheduler.sv:387``, one bit of ``at_column`` inverted where a window take loads the first column's hits) is
in the scan's new look-ahead. Written into a copy of the file by hand, mutant 2 also passes the vision core's own
bench at ``LANES`` 4 (seed 1). It needs a better test, not yet written. The row was brought up to date after the run.
The control draw caught 14 of 20, its bar.

Figures
-------

From the timing reports of the run (worst of each mode and corner) and the project's checks:

==============================================  ===============  ===============
Figure                                          signoff_18       signoff_17
==============================================  ===============  ===============
Setup, func and capture, SS                     +30.3 ps         +26.9 ps
Setup, shift, SS, but for the two bound ends    +235.7 ps        +208.9 ps
Hold, FF: func / capture / shift                +20.6 / +18.7 /  +20.7 / +20.7 /
                                                +11.5 ps         +13.0 ps
Static IR drop, VDD / VSS                       1.71% / 1.84%    1.71% / 1.86%
Mutants, all-modules / control                  24 of 30 /       25 of 30 /
                                                14 of 20         15 of 20
==============================================  ===============  ===============

Clock slew at TT failed: 60.387 ps at 2 of 28,382 register clock pins (worst
``u_command_fifo.u_write_control.acknowledge``) in func, shift and capture, where signoff_17's layout read 45.7 ps.
No flow run was left to repair it, and it stands in ``signoff/pending``, added after the run. The routing check then passed (5 of 5, 17,518 s) and
the run ended at about 08:00:

.. code-block:: text

   SIGNOFF FAIL lobelia_vio (not signed off): 25 passed; failed: clocks; open: mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``: power 110.53 mW at the workload (*estimate*), wire length 1,260,810 um,
cell area 20,248.2 um2, 119,900 cells at synthesis. ``make signoff``'s own repeat of the project's checks and its
worst-paths report were stopped at the end of the session; the checks had passed on the same inputs by hand.

The worst shift hold end is ``u_vision.u_template_store.bank_out[0][69]`` (+11.5 ps at FF), 1.5 ps worse than
signoff_17's and still met; the ECO's hold aim in shift is 15 ps on the flow's parasitics.

The project's checks
--------------------

The checks of ``make signoff`` on the routed netlist and sign-off's parasitics, run also by hand as soon as the
parasitics were written:

.. code-block:: text

   CHECK occ_capture PASS 20 cycles shortest wait over 16 patterns
   CHECK reset_x PASS 6216 samples without an unknown control output
   CHECK slvt_share PASS 11.9% (17707 of 148313 cells, limit 35%)
   CHECK utilization PASS 53.7% (target 53% within 1.0 points, core 65005 um2)
   CHECK clock_insertion_func_ss PASS pclk 352 ps, fclk 362 ps (window 325 to 375 ps)
   CHECK clock_insertion_capture_ss PASS pclk 352 ps, fclk 362 ps (window 325 to 375 ps)
   CHECK clock_skew_func_ss PASS pclk 41 ps, fclk 19 ps (limit 80 ps)
   CHECK clock_skew_func_ff PASS pclk 38 ps, fclk 15 ps (limit 80 ps)
   CHECK clock_skew_capture_ss PASS pclk 41 ps, fclk 19 ps (limit 80 ps)
   CHECK clock_skew_capture_ff PASS pclk 38 ps, fclk 15 ps (limit 80 ps)
   CHECK scan_shift PASS 16 chains of 1766 to 1767 flops, 28266 of 28266 scan flops, 0 misses
   CHECK scan_sim PASS 16 chains of 1766 to 1767 flops, 0 mismatches in 28406 bits, 0 untraced, 0 flops off

``make checks-bad`` was not run again on this layout. ``.ci/run`` was not run on a fresh clone of this commit
(see the status page, section CI resources).

signoff_21: the whole sign-off of layout eco_05
================================================

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran at commit ad2352b in the project's checkout, on the build of layout
eco_05 (record eco_05), with 16 GB of swap on the machine. It started at 21:14 and the ``signoff run`` ended after
13,679 s; with ``make checks`` and ``make paths`` after it, the target took 253 minutes. The views' build of views_09
ran beside its first 15 minutes, and Verilator builds of the bench and two probe sessions of the layout tool beside
its first three hours. From 23:50 to 00:07 the working copy's bench and ``masked_crowd`` case changed (commit
5e8c27b); the bench, gatesim and mutant checks had built their benches before that, and no mutant was caught by a
run that read the case in those minutes (mutant 110, the only one caught by ``late_prediction``, at 00:15 with the
committed case). The final DEF has md5 2440e1a8c3346939f77fa1ebae4c56b9 and the final GDS
e21a00cb5a093a718f59a59b82095ab6.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 117 s
   PASS  design       14 of 14 items passed, 125 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 225 s
   PASS  bench        18 of 18 items passed, 311 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 1119 s
   PASS  lvs          7 of 7 items passed, 1514 s
   PASS  grid         7 of 7 items passed, 2117 s
   PASS  placement    4 of 4 items passed, 2439 s
   PASS  crossings    17 of 17 items passed, 7527 s
   FAIL  electrical   13 of 19 items passed, 8216 s
   PASS  parasitics   3 of 3 items passed, 8220 s
   OPEN  slack        63 of 66 items passed, 8245 s
   PASS  corners      14 of 14 items passed, 8255 s
   FAIL  gatesim      18 of 24 items passed, 8518 s
   PASS  drc          3 of 3 items passed, 8725 s
   PASS  rtl          7 of 7 items passed, 9352 s
   OPEN  mutants      1 of 2 items passed, 10786 s
   PASS  macros       19 of 19 items passed, 11466 s
   PASS  power        5 of 5 items passed, 11952 s
   PASS  ir           2 of 2 items passed, 12565 s
   PASS  exceptions   3 of 3 items passed, 13674 s
   PASS  constrained  26 of 26 items passed, 13677 s
   FAIL  clocks       27 of 28 items passed, 13678 s
   PASS  sdc          35 of 35 items passed, 13679 s
   PASS  routing      5 of 5 items passed, 14658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lobelia_vio (not signed off): 23 passed; failed: gatesim, clocks, electrical; open: mutants, slack

clocks
------

The only failed item is the pending row: "nothing fails under the pending row lobelia_vio:clocks:slew/*: remove
the row". Clock slew at TT reads 48.7 ps at worst (``u_filter.u_imu_receiver.second_word[78]``), with none of the
28,381 register clock pins over 60 ps, in every mode. The row has been removed from ``signoff/pending`` since; no run has read the
check without it.

gatesim
-------

Both netlists pass every run from four starts but for the final netlist's ``late_prediction``, which gave no
verdict within 20 minutes, and the five runs queued after it, which were not started. ``late_prediction`` played
``masked_crowd`` after the three other mask scenarios: 1,039 us simulated against 478 us in signoff_18, and 70 s in
Verilator where all twelve runs had taken 154 s together (sign-off's note: 202 s in all, and "over 40 s makes gatesim
and mutants slow"). The synthesized netlist's ``late_prediction`` passed from all four starts. The bench now plays
``masked_crowd`` after ``reset_rclk`` (commit 5e8c27b), and gatesim has not run on it.

electrical
----------

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst max_cap30750/A 0.7098 ns (at most 0.32), _160525_/B 0.7093 ns (at most 0.32)
   fail slew/func/TT: 4 pins over; worst max_cap30750/A 0.4424 ns (at most 0.32), _160525_/B 0.4415 ns (at most 0.32)
   (the same in shift and capture; capacitance, fanout and port buffers pass in every mode and corner)

Four of the pins are one net, ``_041379_``: ``test_mode``'s input buffer feeds an INVxp33 (``_136172_``) that drives
two AOI21 gates beside it and, 19 um away, the BUFx3 ``max_cap30750``; the net holds 15 fF. The other two are the
hold buffer chain ``hold32984`` to ``hold25251`` at 0.3226 and 0.3215 ns, at SS only. ``test_mode`` is a constant
under case analysis in every mode (0 in func, 1 in shift and capture), so the flow's timing gives the net no slew at
all: a probe session on the final database (a script not kept in the tree) read 0 ps at the inverter's output and 24.7 ps at the far buffer, on the
flow's parasitics and on sign-off's alike, and neither the ECO's repair nor the finishing stage's electrical report
(``final_electrical.rpt``, empty) sees it. The two hold buffers read 275.9 ps on the flow's parasitics and 322.4 ps
on sign-off's. Not mended yet: the ECO's slew repair has to judge the nets that every mode holds
constant, and its target of 300 ps to leave more room for sign-off's extraction on long hold chains.

Open
----

Slack misses only at the two ``scan_en`` synchronizer ends in shift: -4.21 ns at SS, -4.03 ns at TT and -3.93 ns at
FF (row ``lobelia_vio:slack:setup/shift/*``). Setup in func and capture is +19.6 ps at SS (``pose_ready`` into the
pose port's clock gate), and hold +21.1 ps at FF in func, +19.4 ps in capture and +15.7 ps in shift. The mutant check
catches 25 of 30 in its all-modules draw (83%, at least 85%), with survivors 1, 12, 17, 28 and 30; survivor 2 of
signoff_18 and signoff_20 is caught. The control draw catches 15 of 20 (75%, its bar 70%).

Figures
-------

Written to ``runs/signoff.csv`` by the run: power 110.18 mW at the workload (*estimate*), wire length 1,232,231 um,
cell area 20,260.6 um2, 120,301 cells at synthesis, 149,012 timed end points, 38 exceptions. Coverage 98.0% of lines
and 96.7% of branches. Static IR drop 1.70% on VDD and 1.85% on VSS. DRC: no judged marker in the 169 windows the
deck ran on. Clock arrival means at SS in func: ``pclk`` 342.7 ps, ``fclk`` 348.4 ps.

The project's checks after the run (``make checks`` and ``make paths`` on sign-off's parasitics) all passed: SLVT
share 11.8%, utilization 53.8%, insertion ``pclk`` 352 ps and ``fclk`` 356 ps in func and capture at SS (window 325
to 375 ps), skew ``pclk`` / ``fclk`` 44 / 28 ps at SS and 40 / 25 ps at FF, scan shift and scan simulation clean on 16
chains of 1,766 to 1,767 flops, OCC capture and reset X. Worst register paths: ``pclk`` +66.7 ps and ``fclk``
+22.7 ps setup at SS in func; hold +21.1 ps (func), +15.7 ps (shift) and +19.4 ps (capture) at FF.

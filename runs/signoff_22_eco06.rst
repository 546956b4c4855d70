signoff_22: the whole sign-off of layout eco_06
===============================================

``make signoff THREADS=8 SIGNOFF_CORES=11`` ran at commit a86bd65 in the project's checkout, on the build of layout
eco_06 (record eco_06, the files of commit 7a723de), with 16 GB of swap on the machine. It started at 09:24 and the
``signoff run`` ended after 13,874 s; ``make checks`` and ``make paths`` followed. The views' build of views_10
ran beside its first 11 minutes, and the congestion picture was redrawn beside it; nothing else ran. The final DEF
has md5 9cb0564c3cfde911b1104797d70c6970 and the final GDS d83813708ad775ebe0982dab1bc4ba99.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 79 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 110 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 1285 s
   PASS  grid         7 of 7 items passed, 2563 s
   PASS  crossings    17 of 17 items passed, 5710 s
   PASS  rtl          7 of 7 items passed, 5967 s
   PASS  power        5 of 5 items passed, 6487 s
   PASS  parasitics   3 of 3 items passed, 6819 s
   PASS  electrical   19 of 19 items passed, 6819 s
   OPEN  slack        63 of 66 items passed, 6836 s
   PASS  corners      14 of 14 items passed, 6843 s
   PASS  placement    4 of 4 items passed, 6880 s
   PASS  gatesim      24 of 24 items passed, 6981 s
   PASS  drc          3 of 3 items passed, 7126 s
   PASS  ir           2 of 2 items passed, 7216 s
   OPEN  mutants      1 of 2 items passed, 8330 s
   PASS  macros       19 of 19 items passed, 10475 s
   PASS  exceptions   3 of 3 items passed, 12676 s
   PASS  constrained  26 of 26 items passed, 12678 s
   PASS  clocks       27 of 27 items passed, 12678 s
   PASS  sdc          35 of 35 items passed, 12680 s
   PASS  routing      5 of 5 items passed, 13874 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lobelia_vio (not signed off): 26 passed; open: mutants, slack; not applicable: frozen, antenna, r

Electrical
----------

The check passed in every mode and corner (19 of 19). The worst slew is 0.258 ns at SS (``rebuffer27429/Y``), 0.195
ns at TT and 0.179 ns at FF (``hold33604/A``), against 0.32 ns, in func, shift and capture alike. signoff_21 had
failed it on ``test_mode``'s net (0.71 ns at SS) and two hold buffers (0.323 and 0.322 ns), so the row
``lobelia_vio:electrical:slew/*`` was taken out of ``signoff/pending`` before this run (commit a86bd65).

Gatesim
-------

Every run of the bench passed from four starts on the synthesized and the final netlist (24 of 24), with the new
``fclk`` reset check at the start of ``reset_fclk``, each inside its time limit. signoff_21 had failed it on a time-out
of ``late_prediction``; the gatesim check alone (gatesim_01) had passed since.

Open
----

Slack misses only at the two ``scan_en`` synchronizer ends in shift: -4.2043 ns at SS, -4.0334 ns at TT and -3.9375
ns at FF (signoff_21: -4.2052 ns at SS, -4.03 and -3.93 ns), 2 of 87,093 ends. Setup in func and capture is +32.4
ps at SS (``pose_ready`` into the pose port's clock gate), and hold +21.2 ps at FF in func, +20.2 ps in capture and +14.3 ps in shift. The mutant check
catches 25 of 30 in its all-modules draw (83%, at least 85%), with survivors 1, 12, 17, 28 and 30, and the control
draw 15 of 20 (75%, its bar 70%), the same survivors as signoff_21.

Figures
-------

Written to ``runs/signoff.csv`` by the run: power 110.36 mW at the workload (*estimate*; the SRAMs 80.8 mW with their
24.2 mW of assumed power), wire length 1,238,640 um, cell area 20,314.9 um2, 120,103 cells at synthesis, 149,015
timed end points, 38 exceptions, hold slack +14.3 ps and setup slack -4.2043 ns (the ``scan_en`` bound). Clock slew at
TT is 50.5 ps at worst, at an SRAM's clock pin (``u_vision.u_template_store.g_bank[3].u_gy``), and 45.4 ps at a flop
(``u_filter.u_sequencer.cmd_data[17]``), with none of the 28,403 clock pins over 60 ps. DRC: no judged marker in the
169 windows the deck ran on. The routing check passed (5 of 5). Static IR drop is 1.71% on VDD (10.8 mV) and 1.85% (11.7 mV) on VSS (*estimate*).

The project's checks after the run (``make checks`` on sign-off's parasitics) all passed: SLVT share 10.9% (16,223
of 149,159 cells), utilization 53.7%, insertion ``pclk`` 364 ps and ``fclk`` 361 ps in func and capture at SS
(window 325 to 375 ps), skew ``pclk`` / ``fclk`` 60 / 34 ps at SS and 42 / 34 ps at FF, scan shift and scan
simulation clean on 16 chains of 1,766 to 1,767 flops (28,266 scan flops), OCC capture (shortest wait 20 cycles over
16 patterns) and reset X (6,216 samples). ``make paths`` reported worst register paths of ``pclk`` +84.7 ps and
``fclk`` +34.3 ps setup at SS in func, and hold +21.2 ps (func) and +14.3 ps (shift) at FF.

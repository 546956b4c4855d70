signoff_07, signoff_08, mutants_02, mutants_03 and deck_01 to deck_07: review draws and the deck over the whole die
=====================================================================================================================

All of them ran on the layout of signoff_06 (the build of commit a66958b; later commits change no input of the
layout).
None of them is a sign-off: ``--seed`` draws other windows and other mutants for a review, and the deck runs are the
project's own.

DRC windows (signoff_07, signoff_08)
------------------------------------

Sign-off's drc check judges 169 of the die's 841 windows. Two more draws, each with ``signoff run
signoff/lobelia_vio.toml --only drc --seed N -j 6`` and an output folder of its own, ran side by side from 21:50 to
22:23:

.. code-block:: text

   signoff_07 (--seed 1)
   PASS  drc          3 of 3 items passed, 1977 s
           note: the deck ran on 169 of the die's 841 windows; --seed draws others
           note: 101085 markers lie in 16 rules that stock blocks break too, and are not judged
   signoff_08 (--seed 2)
   PASS  drc          3 of 3 items passed, 1986 s
           note: the deck ran on 169 of the die's 841 windows; --seed draws others
           note: 102554 markers lie in 16 rules that stock blocks break too, and are not judged

Both found no marker of a rule beyond the stock ones. How far the three draws overlap was not worked out, so the
number of distinct windows judged is not known; it is at most 507 of 841.

The kit's KLayout deck over the whole die (deck_01 to deck_07)
--------------------------------------------------------------

deck_01 ran the flow's ASAP7 deck, unchanged, on the final GDS (``klayout -b -r`` with ``in_gds`` and
``report_file``), in the deck's own hierarchical mode on 8 threads. It reached line 186 of the deck's 561, in the
front-end rules, within its first hour and never got past it. A stop (SIGTERM) at 23:23 did not end it: it ran on
until 01:27, when the kernel's out-of-memory killer ended it at 33 GB (3 h 36 min in all), and it gave no result.
deck_02, mutants_02, mutants_03 and signoff_09 ran while it was still running.

deck_02 ran the deck's V0, M1, V1, M2, V2, M3 and V3 rules alone (the deck's lines 273 to 376, with its layer
definitions), in flat tiles of 25 um with 1 um borders on 6 threads. The cut-down deck was written at run time into
the run's folder and is not kept in the repository. It took 1 h 57 min and 7.9 GB:

================  =======  =============================================================
Rule              Markers  In sign-off's list of rules that stock blocks break
================  =======  =============================================================
V2.M3.AUX.2       115,155  yes (36,330 markers in signoff_06's windows)
M1.S.2            28,964   yes (11,261); the deck writes this rule under a blank name
V1.S.4            122      yes (34)
V0.S.1            97       yes (34)
================  =======  =============================================================

No other rule of those layers has a marker anywhere on the die.

deck_03 ran the deck's M4 to V9 rules (its lines 379 to 539, with its layer definitions) the same way on 5 threads, in
4 minutes:

================  =======  =============================================================
Rule              Markers  In sign-off's list of rules that stock blocks break
================  =======  =============================================================
V5.M6.AUX.2       81,692   yes (26,212 markers in signoff_06's windows)
V7.M8.AUX.2       27,024   yes (6,164)
V4.M5.AUX.2       25,473   yes (1,284)
M4.S.5            10,126   yes (4,664)
V6.M7.AUX.2       9,008    yes (2,060)
M5.S.5            2,356    yes (974)
M4.S.3            193      yes (68)
M4.S.4            91       yes (34)
================  =======  =============================================================

No other rule from M4 up has a marker anywhere on the die.

The front-end rules (the deck's lines 147 to 271) ran in tiles too. deck_04 ran them all on 6 threads and reached
GATE.AUX.2 (line 177), which widens every gate by 1 mm, after about 17 minutes; deck_05 ran lines 178 to 271 on 8
threads and reached ACTIVE.AUX.3, a notch check over 1 mm, after about 13 minutes. Neither got past that rule: a
first stop (SIGTERM) did not end them, and they were killed at 03:04, after 78 and 47 minutes, with no result.
deck_06 ran lines 147 to 176 (13 minutes) and deck_07 lines 178 to 271 without ACTIVE.AUX.3 and the two
ACTIVE.LUP.1 lines, which widen the active area by 30 um, far beyond the 1 um tile border (19 minutes on 12
threads); both ran beside deck_04 and deck_05, so their times are those of a loaded machine:

================  =======  =============================================================
Rule              Markers  In sign-off's list of rules that stock blocks break
================  =======  =============================================================
LIG.S.4-5         28,120   yes (11,000 markers in signoff_06's windows)
LIG.LISD.S.7      252      yes (82)
GATE.S.1          44       yes (22)
LIG.SDT.S.8       8        yes (4)
================  =======  =============================================================

So over the whole die every rule of the deck but three (GATE.AUX.2, ACTIVE.AUX.3 and ACTIVE.LUP.1) ran on this
layout, and every marker lies in a rule that sign-off counts as stock. Those three ran only in sign-off's windows.

Mutants, another draw (mutants_02, mutants_03)
----------------------------------------------

mutants_02: ``signoff run signoff/lobelia_vio.toml --only mutants --seed 1 -j 8``, on the twelve-run bench of
commit f3bfe48 (the RTL and bench of signoff_06), 22:52 to 23:12.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1181 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

Its nine survivors, at the places the check names, and what was found out about each by reading the RTL (no proof):

- all 12, ``filter_tables.sv:152``, the filter's command frame read with bit 0 of the view index stuck at 0, so
  that views of cameras 1 and 3 name the frame of cameras 0 and 2. Every bench scenario streams the four cameras in
  step, so their frame numbers agree whenever the filter sends a command. A weakness of the bench: no run has
  cameras whose frame numbers differ.
- all 14, ``fp_recip.sv:245``, bit 0 of the low partial sum of the reciprocal's Newton step stuck at 0. Not
  analysed.
- all 17, ``occ.sv:49``, and control 100, ``occ.sv:41``: the ``pclk`` controller's second pulse, or its wait
  count. The ``pclk`` domain has no handshake output at the pins, so no bench run can see its capture pulses on the
  RTL, which has no scan chains. The OCC netlist simulation (``make check-occ``) checks the pulses of the real
  controller on the routed netlist; it does not run on mutants.
- all 28, ``lobelia_vio.sv:323``, the test-mode input of a ``scan_out`` gate stuck at 0. The RTL ties the gate's
  other input low until synthesis stitches the chains, so on the RTL the mutant cannot change ``scan_out``.
- control 96 (``patch_scheduler.sv:222``), 103 (``template_store.sv:60``) and 106 (``filter_tables.sv:278``): not
  analysed.
- control 104, ``filter_sequencer.sv:298``, the branch condition CC_R_NEG never true. The filter then never skips an
  update by the near-zero threshold and never drops a window that falls outside the image. No run's outcome with
  the filter in the loop depends on either rule; this led to the run ``row_skip`` (``runs/signoff_09_row_skip.rst``).

mutants_03: the same command on the working tree that became commit 7c56ca4 (the thirteen-run bench with
``row_skip``), 23:22 to 23:45: all 26 of 30 again, control 16 of 20, with mutant 104 caught by ``row_skip``. The
other eight survivors stayed. ``row_skip`` was then taken out again, because sign-off allows twelve bench runs
at most (``runs/signoff_09_row_skip.rst``), so on the committed bench mutant 104 of this draw survives.

Neither draw is the sign-off's; the sign-off's own draw is unchanged by ``row_skip`` (signoff_09).

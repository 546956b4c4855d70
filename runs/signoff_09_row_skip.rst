signoff_09: the bench with row_skip, on the netlists of signoff_06 (the run was taken out again)
================================================================================================

Commit 7c56ca4 added a thirteenth bench run, ``row_skip``: the ``tracking`` run with the near-zero threshold of the
decorrelation at 4.0e6, above any row moment an 8 x 8 template can give, so that all six measurements take their
column update alone (space 2 0x00 = 6 updates and 0x02 = 6 skipped, where ``tracking`` has 12 and 0). The other cases
came out of the generator byte for byte as before. In a review draw of the mutant check (mutants_03,
``runs/signoff_07_review_draws.rst``) it catches the mutant that never takes the CC_R_NEG branch.

The run passed alone on the RTL in Verilator and in Poppy before the commit. Then, in the clone of signoff_06
(build of commit a66958b) brought forward to commit 106e17e, whose new commits change no input of the layout,
``signoff run signoff/lobelia_vio.toml --only bench,coverage,mutants,gatesim -j 10`` ran from 23:50 to 01:17:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 172 s
           note: the runs took 119 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  gatesim      26 of 26 items passed, 4685 s
   OPEN  mutants      1 of 2 items passed, 5218 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   figures: bench_update_cycles=2675

Coverage rose to 97.7% of lines (2,671 of 2,734) and 96.4% of branches (1,073 of 1,113). Every run passed on the
synthesized and the final netlist (gatesim, four starts each). The sign-off's own mutant draw is unchanged: the same
five survivors (1, 12, 17, 28 and 30) and the same control survivors (99, 101, 104, 105 and 106): ``row_skip``
caught none of them.

The bench check's note says that the runs take 119 s in all against its 40 s; ``row_skip`` adds one run of the
length of ``tracking``. Gatesim took 78 minutes on 10 cores.

Taken out again
---------------

The run's ``--only`` list left out the design check. ``make ci`` on a clean clone of commit e374546 ran it, and it
failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 9 s
           fail bench/runs: 13 runs (at most 12)

Sign-off's rules for a bench allow twelve runs at most. Folding the threshold case into an existing run (the
``tracking`` run's second round of measurements, say) would change what that run catches, and there was no time
left to show by the mutant and gatesim checks that it keeps every catch. So commits 5a7067b and a817284 took
``row_skip`` out again, and the bench, model and cases are those of signoff_06. The gap stays listed in
Lobelia-VIO status, section Known weaknesses: no run's outcome at the pins depends on the filter's branch on a
negative register.

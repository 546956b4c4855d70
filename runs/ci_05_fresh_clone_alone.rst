ci_05: the test command on a fresh clone with the fclk reset check, alone on the machine
=======================================================================================

``.ci/run`` ran on a fresh clone of commit 7a723de under ``/work``, with
``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin``, from 08:49 to 09:23, with no other run on the
machine's 15 cores. It passed in 2,020 s (34 minutes), against the aim of 20 minutes and 1,984 s in ci_04. Commit
7a723de has the capture engines' fclk reset mend and the new check at the start of ``reset_fclk`` (commit 659233c),
and the flow of layout eco_06, whose placement stage CI runs.

.. code-block:: text

   PASS design-files (0 s)
   PASS place (86 s)
   PASS check-placed (38 s)
   PASS check-placed-bad (38 s)
   PASS equivalence (67 s)
   PASS early (496 s)
   PASS occ-netlist (2 s)
   PASS reset-x (0 s)
   PASS vision-lanes (8 s)
   PASS function (2020 s, beside the steps above)
   10 passed, 0 failed

Within the function checks the bench passed 18 of 18 items (sign-off's note: the runs took 124 s in all, against
108 s in ci_04), coverage passed, and the mutant check stayed open at 25 of 30 (83%, at least 85%), with the same
survivors (1, 12, 17, 28 and 30) and the control draw at 15 of 20, as in ci_04. The function step sets the time,
and most of it is the mutant check (2,017 s), which plays the bench's runs for each mutant.

The run took 36 s longer than ci_04. The new check adds 46 us of simulated time to ``reset_fclk`` (61.7 us against
15.6 us), about 3 s of Verilator time for each play of the run. ci_03 and ci_04, on commits whose bench was the
same, differed by 195 s, so one run of each does not separate the check's cost from the machine's spread. Later
commits change records, documents and ``signoff/pending`` only.

ci_04: the test command on a fresh clone of the hand-over commit, alone on the machine
======================================================================================

``.ci/run`` ran on a fresh clone of commit 585f634 under ``/work``, with
``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin``, from 04:11 to 04:44, with no other run on the
machine's 15 cores. It passed in 1,984 s (33 minutes), against the aim of 20. Commit 585f634 differs from f349826
(run ci_03) in records, documents and ``signoff/pending`` only.

.. code-block:: text

   PASS design-files (0 s)
   PASS place (77 s)
   PASS check-placed (37 s)
   PASS check-placed-bad (36 s)
   PASS equivalence (59 s)
   PASS early (610 s)
   PASS occ-netlist (3 s)
   PASS reset-x (0 s)
   PASS vision-lanes (7 s)
   PASS function (1983 s, beside the steps above)
   10 passed, 0 failed

Within the function checks the bench passed 18 of 18 items (sign-off's note: the runs took 108 s in all), and the mutant check stayed open at 25 of 30 (83%, at
least 85%), as in ci_03.

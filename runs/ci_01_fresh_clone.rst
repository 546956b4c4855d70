ci_01: the test command on a fresh clone
========================================

``.ci/run`` ran on a fresh clone of commit fc068e6 under ``/work``, with ``build/`` a link to an empty folder and
``env -i HOME=<empty folder> PATH=$PATH``, from 15:54 to 16:45. It passed in 3,064 s, far over the aim of 20 minutes.
The partial sign-off runs signoff_19 and signoff_20 and the views' build of views_08 ran beside it, so the machine's
15 cores were shared, and the mutant check alone took 3,063 s beside the other steps. The time of a run on an idle
machine was not measured. Later commits change the bench's ``window_columns`` scenario and documents only.

.. code-block:: text

   PASS design-files (1 s)
   PASS place (157 s)
   PASS check-placed (66 s)
   PASS check-placed-bad (62 s)
   PASS equivalence (102 s)
   PASS early (693 s)
   PASS occ-netlist (4 s)
   PASS reset-x (1 s)
   PASS vision-lanes (15 s)
   PASS function (3063 s, beside the steps above)
   10 passed, 0 failed

ci_03: the test command on a fresh clone, alone on the machine
==============================================================

``.ci/run`` ran on a fresh clone of commit f349826 under ``/work``, with ``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin``,
from 01:57 to 02:33, with no other run on the machine's 15 cores. It passed in 2,179 s (36 minutes), against the aim
of 20. The sign-off function checks (lock, design, bench, coverage and the mutant check), which run beside the flow
steps, set the time: 2,179 s. Commit f349826 adds two checks to the bench (the reset values of every space 2 register
in ``ring``, and an unrequested capture complete counted at space 2 0x0A in ``reset_pclk``) to layout eco_05's inputs.

.. code-block:: text

   PASS design-files (0 s)
   PASS place (92 s)
   PASS check-placed (50 s)
   PASS check-placed-bad (50 s)
   PASS equivalence (85 s)
   PASS early (584 s)
   PASS occ-netlist (1 s)
   PASS reset-x (0 s)
   PASS vision-lanes (8 s)
   PASS function (2179 s, beside the steps above)
   10 passed, 0 failed

Within the function checks (sign-off's report, excerpt):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 149 s
           note: the runs took 166 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 182 s
   OPEN  mutants      1 of 2 items passed, 2176 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The all-modules draw's survivors are those of signoff_21: 1, 12, 17, 28 and 30. The control draw passes at 15 of
20, with survivors 99, 100, 103, 104 and 105. The bench runs took 166 s in all, against
40 s that the sign-off command advises, and the mutant check repeats them for each mutant.

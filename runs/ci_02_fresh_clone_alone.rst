ci_02: the test command on a fresh clone, alone on the machine
==============================================================

``.ci/run`` ran on a fresh clone of commit 5e8c27b under ``/work``, with ``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin``,
from 01:39 to 02:28, after whole run signoff_21 had ended and with no other run on the machine's 15 cores. It passed
in 2,903 s (48 minutes), against the aim of 20. The sign-off function checks (lock, design, bench, coverage and the
mutant check), which run beside the flow steps, set the time: 2,902 s. Commit 5e8c27b holds layout eco_05's inputs
and the regrouped bench; later commits change records and documents only.

.. code-block:: text

   PASS design-files (0 s)
   PASS place (104 s)
   PASS check-placed (41 s)
   PASS check-placed-bad (46 s)
   PASS equivalence (68 s)
   PASS early (642 s)
   PASS occ-netlist (3 s)
   PASS reset-x (0 s)
   PASS vision-lanes (12 s)
   PASS function (2902 s, beside the steps above)
   10 passed, 0 failed

The bench runs took 164 s in all within the function checks (sign-off's note), against 40 s that the sign-off
command advises, and the mutant check repeats them for each mutant.

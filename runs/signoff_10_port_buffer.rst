signoff_10: the whole sign-off of the new floorplan, stopped after the electrical check failed on a port
========================================================================================================

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran in a fresh clone, brought to commit 72186a9 (the floorplan of run
place_09 and the bench of run mutants_04; build so10). Its final DEF was byte for byte that of build fp2 of place_09
at the route stage, and the flow's ECO read +33.3 ps of setup and +20.7 ps of hold. ``signoff run`` started at 05:34
and was stopped at 07:31, after 6,004 s, with these verdicts:

.. code-block:: text

   PASS  lock, size, design, structure, bench (18 of 18), coverage, equiv, lvs, placement, rtl, gatesim (24 of 24),
         grid, power, parasitics, slack (66 of 66), corners, drc (3 of 3), crossings (17 of 17)
   FAIL  electrical   18 of 19 items passed, 4990 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: test_domain[0]
   OPEN  mutants      1 of 2 items passed, 5917 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

ir, macros, exceptions, clocks, sdc, constrained and routing had not reported when the run was stopped, and the
project's own checks did not run.

Cause: the clock stage put a buffer on every port, and its setup repair then took ``test_domain[0]``'s buffer out
again, leaving the port on a NOR2 and a repair buffer (``( PIN test_domain[0] ) ( _137130_ B ) ( rebuffer26437 A )``
from the clock stage's DEF on). signoff_06 had kept every port buffer, so the new placement only exposed it.

Fix (commit 62ac806): right after the port buffers are placed, each port buffer and the net between it and its port
are marked do-not-touch (469 of them), so no later repair can remove or bypass them. Build pb1, from the same
placement, kept ``test_domain[0]``'s buffer through the ECO (``( PIN test_domain[0] ) ( input21939 A )``); its
ECO read +13.8 ps of setup and +21.0 ps of hold, where so10's read +33.3 ps and +20.7 ps. The next whole run (so11) was
started on that commit, so this one was stopped.

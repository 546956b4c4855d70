signoff_12: the whole run of the layout of commit 62ac806, stopped before its verdict
==================================================================================

``make signoff THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of commit 06e3a29 (layout of 62ac806, build r1) ran from 17:05 and was stopped at 19:30 at the end of the session, before its verdict; no line went into runs/signoff.csv. An earlier start at -j 12 was killed by the machine running out of memory after coverage. Every check that reported passed, electrical and slack included (the port buffer of test_domain[0] is kept), except mutants, open at 25 of 30 caught with the same survivors as signoff_06 (row ``lobelia_vio:mutants:all`` of ``signoff/pending``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 95 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 174 s
   PASS  structure    7 of 7 items passed, 183 s
   PASS  bench        18 of 18 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  placement    4 of 4 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 929 s
   PASS  lvs          7 of 7 items passed, 1420 s
   PASS  crossings    17 of 17 items passed, 3331 s
   PASS  grid         7 of 7 items passed, 5274 s
   PASS  rtl          7 of 7 items passed, 6746 s
   PASS  power        5 of 5 items passed, 6778 s
   PASS  electrical   19 of 19 items passed, 7044 s
   PASS  parasitics   3 of 3 items passed, 7056 s
   PASS  slack        66 of 66 items passed, 7075 s
   PASS  corners      14 of 14 items passed, 7088 s
   PASS  gatesim      24 of 24 items passed, 7916 s
   PASS  drc          3 of 3 items passed, 8247 s
   OPEN  mutants      1 of 2 items passed, 9501 s

Not reached: ir, macros, exceptions, clocks, sdc, constrained, routing and goals. The own checks on this layout (run from the first start): skew pclk 75 ps at SS (limit 80), see cts_04.

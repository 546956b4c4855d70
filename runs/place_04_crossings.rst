place_04: crossings pass
========================

The reset synchronizers' test bypass is now a kit AO22 with an inverter on test_mode, which synthesis keeps, so
holding test_mode at 0 cuts the raw reset pin off the functional logic. This run placed the RTL of that change
(the flow unchanged), and ``signoff run signoff/lobelia_vio.toml --only crossings`` read its DEF:

.. code-block:: text

   PASS  crossings    17 of 17 items passed, 465 s
         note: scan_en is taken as 0, so paths along the scan chains are not searched
         note: listed with a reason, and not verified: other/prst_n, static/test_domain, other/*
         note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The entries that the check takes on their reason alone are the reset pins in test modes (the tester holds them
through each capture), test_domain (static through a pattern) and the scan outputs in capture (strobed in the next
shift). Gray coding and the FIFOs' word stability are left to the bench.

======================  ====================  ===============
Figure                  before                place_04
======================  ====================  ===============
Crossings               fail (old bypass)     pass
Setup WNS (ns)          -0.364 (place_03)     -0.453
Setup TNS (ns)          -88.5 (place_03)      -97.1
Scan chain length       1,517 to 1,518        1,517 to 1,518
======================  ====================  ===============

The setup figures moved with other RTL changes between the runs, and the worst paths are still the FMA's second
stage and the sums unit's read of its slot macro. Nothing after placement was run.

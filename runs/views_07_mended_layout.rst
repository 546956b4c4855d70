views_07: the hand-off views of the mended layout
=================================================

``make views THREADS=3``, ``make views-check`` and ``make views-check-bad`` ran at commit 28511ab on the build of
whole run signoff_18 (layout eco_03, final DEF md5 a6aca76bfa77d907aa2eaf1ebf2987e8, final GDS md5
f0c62c1e5d4cc43c5e2eae0810390872), while the ``signoff run`` went on, from 03:12 to 03:21. All 19 views were built,
each Liberty model in a session of its own with one corner loaded.

The views' own check passed in all nine mode and corner pairs:

.. code-block:: text

   CHECK views_func_SS PASS worst setup margin +19.2 ps, worst hold margin +67.5 ps
   CHECK views_func_TT PASS worst setup margin +163.3 ps, worst hold margin +34.5 ps
   CHECK views_func_FF PASS worst setup margin +239.2 ps, worst hold margin +14.8 ps
   CHECK views_shift_SS PASS worst setup margin +4564.9 ps, worst hold margin +79.4 ps
   CHECK views_shift_TT PASS worst setup margin +4750.5 ps, worst hold margin +41.0 ps
   CHECK views_shift_FF PASS worst setup margin +4855.9 ps, worst hold margin +18.8 ps
   CHECK views_capture_SS PASS worst setup margin +19.2 ps, worst hold margin +67.5 ps
   CHECK views_capture_TT PASS worst setup margin +163.3 ps, worst hold margin +34.5 ps
   CHECK views_capture_FF PASS worst setup margin +239.2 ps, worst hold margin +14.8 ps

The tightest figures are ``pose_ready``'s setup against ``fclk`` at SS (+19.2 ps, against +12.1 ps in views_06) and
``pose_data[90]``'s hold at FF (+14.8 ps in func and capture, +18.8 ps in shift, against +25.8 and +21.6 ps). The
models' insertion in func at SS is 373.5 ps for ``pclk`` and 385.3 ps for ``fclk``, and 308.1 ps for ``sclk`` at FF.
Their area is the L's, 66,227.0 um2, and their leakage 3.572 mW at SS, 2.826 mW at TT and 2.782 mW at FF.

``make views-check-bad`` behaved: with ``pix_valid``'s arcs taken out of the ``func`` model at SS, the check reported
``pixel: 2 arcs against pclk missing: pix_valid (setup), pix_valid (hold)`` and failed, as it should, and the target
passed. The views' check covers the functional and scan data ports, not ``scan_en``, whose timing is sign-off's.

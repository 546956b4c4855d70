views_02: the hand-off views of the layout of whole run signoff_11
==================================================================

``make views THREADS=3``, ``make views-check`` and ``make views-check-bad`` ran in the clone of whole run signoff_11
(commit 62ac806, the floorplan of run place_09 and the kept port buffers of run signoff_10), on the same build, while
its ``signoff run`` went on. ``make views`` took about six minutes. All 19 views were built; the GDS, abstract,
netlists, SPEF and constraints are as in views_01.

The views' own check failed in three of the nine mode and corner pairs:

.. code-block:: text

   MISS func    SS imu        in  fclk budget  555 ps, insertion 393.3 ps, setup    -7.3 ps (imu_data[76]), hold +198.2 ps (imu_valid)
   MISS func    SS pose_ready in  fclk budget  555 ps, insertion 393.3 ps, setup   -27.7 ps (pose_ready), hold +235.9 ps (pose_ready)
   CHECK views_func_SS FAIL imu: budget missed; pose_ready: budget missed
   CHECK views_func_TT PASS worst setup margin +148.9 ps, worst hold margin +34.4 ps
   CHECK views_func_FF PASS worst setup margin +244.0 ps, worst hold margin +15.1 ps
   CHECK views_shift_SS PASS worst setup margin +4500.5 ps, worst hold margin +44.1 ps
   CHECK views_shift_TT PASS worst setup margin +4708.2 ps, worst hold margin +7.7 ps
   MISS shift   FF scan_out   out sclk budget 4500 ps, insertion 338.6 ps, setup +4913.6 ps (scan_out[4]), hold  -12.5 ps (scan_out[0])
   CHECK views_shift_FF FAIL scan_out: budget missed
   CHECK views_capture_SS FAIL imu: budget missed; pose_ready: budget missed
   CHECK views_capture_TT PASS worst setup margin +148.9 ps, worst hold margin +34.4 ps
   CHECK views_capture_FF PASS worst setup margin +244.0 ps, worst hold margin +15.1 ps

``make views-check-bad`` behaved: on the ``func`` model at SS without ``pix_valid``'s arcs the check reported
``pixel: 2 arcs missing`` and failed, as it should.

What changed since views_01 is the insertion that the models give at the clock pins. The check counts each budget
from the model's ``max_clock_tree_path``, and that rose from 358 ps to 395 ps on ``pclk`` and from 354 ps to 387 ps on
``fclk`` (func, SS, at the smallest slew of the table). The registers' own mean arrival did not move: the project's
insertion check, run on this layout with the flow's extraction, read 354 ps on ``pclk`` and 357 ps on ``fclk``. The
skew check on the same extraction read 67 ps on ``pclk`` (28 ps on signoff_06's layout) and 28 ps on ``fclk`` (25
ps). So the models' figure is now the latest sink of each tree, some 35 ps past the registers' mean, and a budget
counted from it loses that much at an input's setup and an output's hold. Where the latest sinks are was not read:
OpenROAD's clock latency report on the flow's extraction names a covariance SRAM's clock pin as the latest ``fclk``
sink on the falling edge (446 ps), which is not the edge that the registers use. Sign-off itself counts the port
budgets from the registers' mean arrival. The ``signoff run`` of signoff_11 stopped when the machine ran out of
memory, before it reported; the same layout's whole run is signoff_12.

This is a miss of the views' own check, listed as open in the README. Not tried: writing the models' insertion as the
registers' mean arrival, or balancing the late sinks; the views were not read in a top against flat timing.

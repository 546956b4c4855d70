route_03: crossing bounds rewritten for every mode
==================================================

The two constraint faults of signoff_02 were mended by ending the FIFO-word and bridge bounds at registers
(``-to [all_registers]``) in every mode and by leaving the synchronizer bounds out of shift. Synthesis reads the
functional constraints, and with the new bound ends it reported the clock missed by 64 ps instead of 131 ps and
mapped 121,934 cells instead of 120,447 (FLOW-040). The new netlist placed and built its trees as before (setup
+18.7 ps after the tree stage), but global routing left long detours and detailed routing did not close:

.. code-block:: text

   worst slack max -1073.18            (global route, before repair)
   worst slack max -393.89             (after repair and incremental global route)
   [WARNING DRT-9910] 4621 violations are left after 6 rounds; this call does not close the route.
   Cure: fewer wires over blocks (most over u_vision.u_template_store.g_bank\[0\].u_gy.u_macro)

Most markers lay over the first column of template banks (x 120 to 140 um, y 0 to 100 um), where only M6 crosses
the SRAMs horizontally. The worst paths were scheduler nets of one load with 43 to 49 fF of detour. The run was
stopped before its ECO.

Fix: the functional bounds are left as they were, with registers as ends only in capture, where test_mode lets
the chain ends reach scan_out. Synthesis then gave the same 120,447 cells, and the next run routed with 40 markers
at the notch (run eco_01). Left open: the routing over the first template column depends on the netlist and
placement, and a synthesis that packs the scheduler differently can crowd it again; turning the banks or widening
that channel was not tried.

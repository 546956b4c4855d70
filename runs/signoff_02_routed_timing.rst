signoff_02: sign-off timing after the tree fixes
================================================

The layout of record cts_02 (141,656 standard cells, fill and taps not counted)
was routed with no global-route overflow and the 40 notch markers of route_01, and judged with
``signoff run signoff/lobelia_vio.toml --only slack,electrical --out build/signoff_timing``. The clocks check ran
beside it in a folder of its own and was stopped after 58 minutes, still in its functional SS audit, without a result.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 2415 s
         fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_en, scan_out[0], ...
   FAIL  slack        59 of 66 items passed, 2420 s
         fail setup/shift/SS: -4.5871 ns, frst_n to u_filter_bridge.u_sync_request.stage[0]$_SDFF_PP0_/D
         fail hold/shift/FF: -0.005519 ns, pose_ready to u_filter.pose_taken$_SDFF_PP0_/D; 2 of 58060 endpoints miss
         fail output_setup/capture/SS: -3.7812 ns, u_filter_bridge.held_addr[2]$_DFFE_PP_/QN to scan_out[15]
   figures: period_ns=0.986 setup_slack_ns=-4.5871 hold_slack_ns=-0.005519

The functional and capture modes now meet setup and hold at every corner, apart from the scan_out constraint
fault. The slew misses on the scan-enable tree, the controller's enable path in capture and the capture hold of the
ring inputs are gone, and shift hold went from -94 ps to -5.5 ps.

What is left:

- The shift setup misses are the five reset-pin paths into synchronizer first stages, and the capture miss is the
  ring domain's chain end at scan_out[15]. Both are constraint faults (signoff_01), and stand in signoff/pending.
- Two shift hold ends at FF miss by 5.5 ps and 4.0 ps, both from input ports. The shift hold repair of the tree
  stage aims 10 ps on placement estimates, and routing took the rest. A hold round on the routed database, or a
  larger margin for that repair, is the next step.
- scan_en and the 16 scan outputs have no port buffer, because the port buffering runs under the functional
  constraints, which hold them constant. Releasing test_mode and scan_en around that step is the fix, not yet run.

======================  ===========  ===========  ===========  ===========
Worst slack (ns)        func         shift        capture      signoff_01
======================  ===========  ===========  ===========  ===========
Setup, SS               +0.0456      -4.5871      -3.7812      -4.4397
Setup, FF               +0.3066      -4.1207      -3.6407      -4.0347
Hold, SS                +0.0354      +0.0171      +0.0354      -0.0937
Hold, FF                +0.0142      -0.0055      +0.0126      -0.0558
======================  ===========  ===========  ===========  ===========

The last column is the worst over all modes of the first layout. Not run on this layout: the whole sign-off, and with
it placement, routing, DRC, LVS, power and IR drop. The floorplan grew with the RTL, so the feed points written by
the floorplan stage no longer match signoff/lobelia_vio.sources.toml, which ``make power-sources`` renews.

signoff_01: first sign-off timing of a routed layout
====================================================

The layout of record route_01, after the pins were put on their tracks, was judged with
``signoff run signoff/lobelia_vio.toml --only slack,electrical,clocks``. The functional mode met setup and hold at
every corner on sign-off's own extraction, with 48 ps of setup at SS and 10.4 ps of hold at FF. The clocks check had
not finished after 50 minutes and was stopped, so it has no result here. Everything else that failed is below.

.. code-block:: text

   FAIL  electrical   12 of 19 items passed
         fail slew/func/SS: 69 pins over; worst u_filter.u_imu_receiver.second_word[97]$_DFFE_PP_/SE 0.5007 ns (at most 0.32)
         fail port_buffers: 55 ports meet logic with no buffer or pad between: imu_ready, pix_cam[0], pix_cam[1], ...
   FAIL  slack        54 of 66 items passed
         fail setup/shift/SS: -4.4397 ns, prst_n to u_vision_bridge.u_sync_request.stage[0]$_SDFF_PP0_/D
         fail hold/shift/SS: -0.093725 ns, scan_in[11] to u_filter.u_imu_receiver.word[110]$_DFFE_PP_/SI
         fail hold/shift/FF: -0.055757 ns, scan_in[0] to u_vision.u_scheduler.top[110][8]$_DFF_P_/SI; 333 of 54729 endpoints miss
         fail output_setup/capture/SS: -3.8216 ns, u_filter_bridge.held_wdata[0]$_DFFE_PP_/QN to scan_out[15]
         fail setup/capture/SS: -0.14978 ns, u_pclk_occ.pulse$_DFF_P_/QN to u_pclk_occ.u_pulse_gate.u_icg/ENA
         fail hold/capture/FF: -0.007718 ns, ring_in_data[15] to u_ring_node.in_data[15]$_DFF_P_/D

The causes, and what followed:

- **Slew on the scan-enable tree.** The functional constraints hold scan_en at 0, and the repairs after the tree
  pass a constant net by, so the tree built at placement was never repaired again. The clock tree and routing stages
  now release scan_en for their electrical repair.
- **Port buffers.** Sign-off wants a buffer at every port that switches. The clock tree stage now buffers every data
  port before the tree is built, and each clock port gets one buffer in front of its controller.
- **Controller enable in capture (-150 ps).** The tree builder balanced each controller's own flops against the
  whole domain, so the pulse flop was clocked about 350 ps after the pulse gate that it enables, and the synthesized
  logic between them had been left at the bottom edge when the named cells were moved to the pin. The controller's
  own flops now hang on the port buffer with the gate, and the logic between them moves with them.
- **Scan-data hold in shift.** The SI paths are timed in shift alone, which no repair looked at. A hold repair in a
  session with the shift constraints now follows the functional repair of the tree stage.
- **Resets in shift (-4.44 ns) and the last chain into scan_out in capture (-3.82 ns).** Both are constraint
  faults. In shift the reset pins carry a 4.5 ns input delay on sclk and also end at the synchronizers' first stages,
  whose 986 ps crossing bounds then count the input delay. In capture the ring domain's chain end reaches scan_out
  against a 4.5 ns output delay, although that path is strobed only in the next shift. Both stand in signoff/pending.
- **Ring input hold in capture (-7.7 ps at FF).** The ring inputs have no hold repair in capture, where the ring's
  tree runs on sclk; this stands in signoff/pending.

Insertion measured with the project's check on sign-off's SS parasitics was 317 ps for pclk and 266 ps for fclk,
under the specification's window of 325 to 375 ps, although placement estimates had put both inside it. Record
cts_02 covers the fix.

The table of runs carries the worst figures over all modes (shift setup -4.44 ns, with 887.8 ns of total negative
slack, and shift hold -94 ps), which the constraint faults above dominate.

================================  ===========
Figure (func)                     signoff_01
================================  ===========
Setup WNS, SS                     +0.048 ns
Hold WNS, FF                      +0.010 ns
Setup WNS, FF                     +0.315 ns
Hold WNS, SS                      +0.034 ns
pclk / fclk insertion, SS         317 / 266 ps
================================  ===========

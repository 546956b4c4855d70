place_05: setup met at placement, placed netlist proved equal to the RTL
========================================================================

After the FMA lane's stages were reworked in the RTL, synthesis gave 105,045 cells (26,211 registers, 32,528 um2 with
macros), and the floorplan grew to a box of 277.56 x 277.56 um. Placed timing at SS, with scan flops, OCV and
uncertainty on ideal clocks, met setup in every group:

.. code-block:: text

   fclk   0.54  u_filter.u_datapath.u_recip.seed_2[2]  ->  u_recip.estimate_1_3[25]
   pclk   2.15  u_vision.u_scheduler.stale[104]        ->  u_scheduler.d_onehot[123]
   hold  -6.68  imu_data[105]                          ->  u_filter.u_imu_receiver.arrived_word[105]

The margins are a few picoseconds, before the clock tree and without routing, so the paths above are the first to
watch. The hold misses are still the port inputs against ideal clocks.

``make equiv`` then proved the placed netlist, with its 26,097 scan flops in 16 chains, equal to the RTL. The first
two attempts on earlier netlists ended without an answer (exit 2): the first found no relation between the
registers until the resets were named, and the second used its 1,800 s budget because the registers that no reset
sets could not be matched. Naming the resets and letting those registers take their value after the reset settled
it in 41 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0, test_mode=0; the run starts from a reset ... prst_n=0, frst_n=0, rrst_n=0;
   unset_registers: chosen_after_reset; control_rule: off (glitches on clocks and resets are not looked for)

======================  =============  =============  =============
Equivalence attempt     1              2              3
======================  =============  =============  =============
Resets named            no             yes            yes
Unset registers         fixed          fixed          after reset
Result                  no answer      no answer      equivalent
Wall time               about 20 min   30 min         41 s
======================  =============  =============  =============

Test mode is not covered by the proof (scan_en and test_mode held at 0), nor are glitches on clocks and resets.

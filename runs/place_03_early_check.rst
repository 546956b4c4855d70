place_03: constraints held to the limits
========================================

This run took the RTL of 97,375 synthesized cells (24,396 registers, 31,582 um2 with macros) through placement, and
``signoff run signoff/lobelia_vio.toml --early build/lobelia_vio/place.def`` then checked the three modes' constraints
against the locked limits. The box came out at 274 x 274 um.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   PASS  constrained  26 of 26 items passed
         note: timed by set_max_delay alone, with no port budget: scan_en, test_domain[0], test_domain[1]
   SIGNOFF PARTIAL lobelia_vio (not signed off): 5 passed

The first early runs, made before the two cores were written, failed, and each failure changed the constraints:

- Unclocked registers in shift: the controllers' synchronizer, counter and pulse flops run on pclk and fclk, which
  were defined in func and capture only. All four clocks are now defined in every mode. Case analysis on each
  controller's mux select keeps the trees on sclk in shift and on the functional clock in capture.
- scan_en into the controllers' synchronizers: with scan_en timed as an sclk input at 4.5 ns, the 1.0 ns bound
  counted the input delay (arrival 4,885 ps against 1,000). In shift scan_en is now an asynchronous input bounded at
  1.0 ns to every scan-enable, clock-gate test pin and synchronizer, which is inside one sclk period.
- Resets and test_domain in capture: false paths had removed their bound into pclk and fclk registers. They are
  bounded at 1.0 ns as asynchronous inputs, with the one-domain-per-pattern rule as the reason.
- Scan data in capture: scan_in reached the SI pins of pclk flops against sclk, 4.6 ns short. With scan_en held low
  the SI checks are disabled in func and capture.
- A bound from the reset pins reached ring_out_valid through its reset gate, where the output delay made the required
  time -3,500 ps. The reset bounds now end at registers.

The notes that remain are the set_false_path -hold of the crossings in shift, where every tree runs on sclk, which
the early check cannot prove and which rest on the functional paths being unused while scan_en shifts, and the three
test inputs whose only timing is their 1.0 ns bound.

Placed timing at SS on ideal clocks, with the worst path of each group:

.. code-block:: text

   fclk -364.41  u_filter.u_datapath.u_fma0.partial_low_1[0]  ->  u_fma0.magnitude_2[71]
   pclk -278.13  u_vision.u_sums.g_macro[0].u_words           ->  u_sums.g_macro[0].word[158]
   hold   -6.62  imu_data[91]                                 ->  u_filter.u_imu_receiver.arrived_word[91]

=====================  ========  ========
Figure                 place_02  place_03
=====================  ========  ========
Synthesized cells      123,341   97,375
Scan flops             30,545    24,282
Box (um)               284       274
Setup WNS (ns)         -0.805    -0.364
Setup TNS (ns)         -168.0    -88.5
Final overflow         0.0995    0.0986
=====================  ========  ========

Unchecked here: slack, clocks, routing, the grid and everything after placement. The crossings check, tried on an
earlier placement with ``--only crossings``, failed in func: synthesis had built each reset synchronizer's test
bypass as an AOI222 with a consensus term (raw pin and last stage), so test_mode held at 0 did not block the pin, and
the raw resets reached about 4,000 functional registers. Record place_04 has the check again after the bypass was
built from kit cells.

signoff_19 and signoff_20: partial sign-off runs of layout eco_04
=================================================================

Both are ``signoff run signoff/lobelia_vio.toml --only ...`` in the project's checkout, each with its own ``--out``
folder and ``-j 6``, on the build of eco_04 (record cts_07). Neither is a sign-off: each ends SIGNOFF PARTIAL, and
the checks they leave out wait for the whole run of eco_04.

signoff_20 ran ``--only lock,design,bench,coverage,mutants`` at commit cb24024, whose RTL is eco_04's, from 15:31 for
58 minutes beside the flow and other runs. Lock, design, bench (18 of 18, the runs 175 s in all) and coverage passed.
The mutant check drew the same mutants as signoff_18 and caught 24 of 30 in the all-modules draw, with the same six
survivors (1, 2, 12, 17, 28 and 30; 27 proved equivalent, 19 set aside), and 14 of 20 in the control draw, its bar.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3457 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   2,all,survived,,"rtl/vision/patch_scheduler.sv:387: u_vision.u_scheduler.at_column[399] inverted in
   'window_load & at_column[j]', in the logic of u_vision.u_scheduler.load_first_hits (Yosys's $and, pin B, bit 15
   of 128)"

Scenario ``window_columns`` had put slot 15 at column 3 of its window, which a hand-written mutant at column 3 had
shown, but bit 399 of the unpacked array ``at_column [8]`` is column 4's slot 15. With the scenario mended (commit
a3e4bc7), sign-off's own mutated model from this run, its compiled bench with ``+signoff_mutant=2``, fails
``lane_overflow``, and with no mutant it passes:

.. code-block:: text

   127697.300 ns ERROR slot 15: entry read back ahead of an earlier one of its slot: 00f032cdc2...0168148
   181217.300 ns ERROR 17 of 18 entries read back by cycle 95902
   183897.300 ns ERROR space 1 register 05 reads 9, the model gives 10
   184737.300 ns run lane_overflow ends: 0 poses, 0 IMU words, 1519 ring packets, 4 errors

No mutant check has run after that change.

signoff_19 ran ``--only clocks,slack,electrical`` on eco_04's final DEF and GDS from 16:06. The project's insertion
and skew checks were run on its parasitics (``make check-clock-insertion check-clock-skew`` with
``CHECKS_SPEF_SS`` and ``CHECKS_SPEF_FF`` set to them):

.. code-block:: text

   CHECK clock_insertion_func_ss PASS pclk 370 ps, fclk 344 ps (window 325 to 375 ps)
   CHECK clock_skew_func_ss PASS pclk 53 ps, fclk 22 ps (limit 80 ps)
   CHECK clock_skew_func_ff PASS pclk 41 ps, fclk 22 ps (limit 80 ps)

On the layout before the leaf size was fixed (the first build of the mended RTL), the same check had read pclk
381 ps, out of its window, on the parasitics of a first partial run that was then stopped.

signoff_19's electrical check passed (19 of 19) and slack was open on the ``scan_en`` bound alone (63 of 66 items):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 4080 s
   OPEN  slack        63 of 66 items passed, 4087 s
         fail setup/shift/SS: -4.2204 ns (at least 0), scan_en to u_pclk_occ.u_sync_scan_en.stage[0]$_DFF_P_/D;
         2 of 87093 endpoints miss
         fail setup/shift/FF: -3.943 ns (at least 0), ...

Its clock check had not ended at 17:39, 93 minutes after the start, and the run was stopped there, so sign-off's
slew figure of eco_04 was not read and the run gave no verdict.

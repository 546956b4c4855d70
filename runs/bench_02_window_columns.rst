bench_02: scenario window_columns against survivor 2 of signoff_18's draw
========================================================================

Survivor 2 of the all-modules draw in signoff_18 inverts bit 399 of ``at_column`` (``at_column[3]``, slot 15) in the
AND that forms ``load_first_hits`` (``patch_scheduler.sv:387``). That term reaches the column register only when a
window take finds the register empty or giving up its last hit, with no column of an earlier take still open, and
the take's first column of hits is 3. The mutant then drops slot 15 from that column when slot 15 lies there, or adds
it when slot 15 lies further on in the same window. The directed scenarios use other slots, and no run of the bench
met either case.

Scenario ``window_columns`` (``tests/cases/README.rst``) puts one patch row alone in each of eight windows, in each
of the window's eight columns in turn, with slot 15 at column 3 of window 4. In the next frame slots 14 and 15 share
window 5 at columns 3 and 5. The ``lane_overflow`` run plays it after its own scenario, from reset, and the vision
core's own bench plays it as well.

The mutant was written by hand into a copy of the RTL in the build folder, as one added line after the loop that
sets ``load_first_hits[15]`` to ``window_load[15] & ~at_column[3][15]`` when ``load_first`` is 3, and the bench was
compiled from that copy. The unchanged RTL was compiled from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Mutant
     - RTL
   * - ``lane_overflow``, Verilator
     - BENCH FAIL, 4 errors
     - BENCH PASS
   * - ``window_columns``, vision core bench (Poppy, ``LANES`` 4)
     - BENCH FAIL, 3 errors
     - BENCH PASS, 25 entries
   * - ``lane_overflow``, Poppy
     - not run
     - BENCH PASS

The mutant's first errors in ``lane_overflow``:

.. code-block:: text

   127697.300 ns ERROR slot 15: entry read back 00f062a3...0005c4000168148, the next expected is 00f0230b...0005c4000118144
   181217.300 ns ERROR 17 of 18 entries read back by cycle 95902
   183177.300 ns ERROR 1 entries of the model never read back, the first slot 15 kind 0 00f035445a...0005c4000168148
   183897.300 ns ERROR space 1 register 05 reads 9, the model gives 10

Slot 15's row of frame 5 (left column 35) never started, and its entry of frame 6 (left column 45) came back with
other sums, so both ways of the fault show. All twelve runs pass in Verilator on the unchanged RTL. The bench's time
went from 137 s to 147 s, of which ``lane_overflow`` took 3.6 s before and 7.8 s after, and the other runs differ by
the machine's load. The sign-off mutant check was not run again, because its draw takes over 30 minutes, so the draw's
figure of 24 of 30 stands until the next whole run.

Sign-off's bench check passed on the same tree (``signoff run signoff/lobelia_vio.toml --only bench -j 4``):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 137 s
           note: the runs took 166 s in all; over 40 s makes gatesim and mutants slow

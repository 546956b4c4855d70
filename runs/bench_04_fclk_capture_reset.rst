bench_04: the fclk reset check against the capture engines, before and after the mend
======================================================================================

The check at the start of ``reset_fclk`` (commit 659233c) was run in Verilator on the RTL before the mend and after
it, each build in a scratch worktree of its own (removed since), with ``+period_ns=0.986``.

Before the mend the run failed with four errors:

.. code-block:: text

   40597.300 ns ERROR entry read back that the run does not expect (stale, repeated or wrong): slot 12 kind 1 ...
   49957.300 ns ERROR entry read back that the run does not expect (stale, repeated or wrong): slot 10 kind 1 ...
   50197.300 ns ERROR 1 capture completes of camera 3 not read back in the frame they name, the first of slot 21
   50317.300 ns ERROR capture completes across the fclk reset: space 1 register 04 reads 0003, expected 0002
   BENCH FAIL

Slot 12's engine was inside its window at the reset and finished it, slot 10's engine waited for its frame and
finished it too, and slot 21 waited for an engine until its window had passed. With the mend ``reset_fclk`` passed
(61.7 us simulated, 15.6 us before the check), all twelve runs passed in Verilator (142 s on a loaded machine), and
``reset_fclk`` passed in the four-state simulator. A first form of the check, with both engines waiting, failed and
passed in the same way and passed in the four-state simulator at ``LANES`` 4, 6 and 8; the final form was not run
at other lane counts.

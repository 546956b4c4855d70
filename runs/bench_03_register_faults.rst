bench_03: two one-line register faults against the bench's new checks
=====================================================================

Two faults passed every run of the bench before commit f349826:

- ``filter_regs.sv`` line 101: the window address (space 2, 0x10) reset to ``'1`` instead of ``'0``.
- ``filter_tables.sv`` line 257: the count of unrequested capture completes (space 2, 0x0A) stepping by
  ``- 16'd1`` instead of ``+ 16'd1``.

Commit f349826 adds two checks. The ``ring`` run's reset check reads every space 2 register with a reset value.
``reset_pclk`` ends with a capture complete that the filter did not request, and 0x0A must then read exactly 1.

Each fault was written alone into a scratch checkout of commit aea5207 carrying the bench of f349826. The bench was
compiled there in Verilator, and the two changed runs were run with ``+period_ns=0.986``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Window address reset to 0xFF
     - Unrequested count stepping down
   * - ``ring``
     - BENCH FAIL: "after reset: space 2 register 10 reads 00ff, expected 0000", and the same after test mode
     - BENCH PASS
   * - ``reset_pclk``
     - BENCH PASS
     - BENCH FAIL: "space 2 register 0a reads ffff after one unrequested capture complete, expected 0001"

On the unchanged RTL all twelve runs pass in Verilator (163 s in all), and ``ring`` and ``reset_pclk`` pass in
Poppy. Both faults are now caught by a run that CI plays (run ci_03) and gatesim plays (run gatesim_01).

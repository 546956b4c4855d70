gatesim_01: gate-level simulation of layout eco_05 with the regrouped bench and its two new checks
==================================================================================================

``make finish THREADS=8`` rebuilt the layout from synthesis on the committed files of commit f349826 (966 s). Its
final DEF has md5 2440e1a8c3346939f77fa1ebae4c56b9, that of eco_05, since no input of the flow has changed since
commit ad2352b. Then ``signoff run signoff/lobelia_vio.toml --only gatesim -j 12 --out build/so_gatesim`` ran alone on
the machine, 3,953 s. It read the bench of commit f349826: ``masked_crowd`` after ``reset_rclk`` (commit 5e8c27b),
the reset values of every space 2 register in ``ring``, and an unrequested capture complete in ``reset_pclk``.

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 3953 s
           fail pending/final/*: nothing fails under the pending row lobelia_vio:gatesim:final/*: remove the row

Every one of the twelve runs passes from seed1, seed2, seed3 and all ones, on the synthesized netlist and on the final
netlist (24 items). The one failed item is the pending row of signoff_21's time-out, under which nothing failed. The
row has been removed from ``signoff/pending`` since. No run has read the check without it. This is a run of the
gatesim check alone, not a whole sign-off: the other checks of layout eco_05 stand as signoff_21 read them.

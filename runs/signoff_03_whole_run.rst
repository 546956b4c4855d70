signoff_03: the whole sign-off of the routed layout, stopped before its end
==========================================================================

The layout that ``make`` builds at commit 2244910 (RTL frozen at 45d30be, flow as in eco_01) was built from a
fresh clone with ``make signoff``, which rebuilt every stage and started ``signoff run signoff/lobelia_vio.toml
--record -j 4``. An earlier whole run, on the layout of commit 2b85797, was stopped after 40 minutes when its rtl
check could not read the RTL and its crossings check found the FIFO entry naming the wrong ends; both were mended
(commits 45d30be and bb95b71) before this run.

The run went on from 00:43 to 03:08, 2 hours 25 minutes, and was then stopped for lack of time; it wrote no report.json and no line of
runs/signoff.csv. The checks it finished, as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 585 s
   PASS  coverage     3 of 3 items passed, 868 s
   PASS  grid         7 of 7 items passed, 1728 s
   PASS  bench        18 of 18 items passed, 2756 s
   PASS  rtl          7 of 7 items passed, 3471 s
         note: not a full proof: 489 of 86536 compare points rest on 20000 random cycles
   PASS  power        5 of 5 items passed, 4075 s
   PASS  crossings    17 of 17 items passed, 5827 s
   PASS  placement    4 of 4 items passed, 6309 s
   FAIL  ir           0 of 2 items passed, 6931 s
         fail drop/VDD: 28.94 % (at most 3), 182 mV at u_filter.u_state_store.g_bank[1].u_bank.u_macro (65.28, 236.064)
         fail drop/VSS: 227.52 % (at most 3), 1.43e+03 mV at u_vision.u_template_store.g_bank[3].u_gy.u_macro (274.6, 21.888)
   FAIL  electrical   16 of 19 items passed, 7107 s
         fail slew/func/SS: 7 pins over; worst load_slew30904/A 0.3277 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 7107 s
   PASS  slack        66 of 66 items passed, 7119 s
   PASS  corners      14 of 14 items passed, 7120 s

N/A: rebuilt, frozen and antenna (nothing listed, and the kit has no antenna rules). Worst slack by mode and
corner, read from the slack check's path reports:

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +0.039    +0.192    +0.269    +0.048    +0.033    +0.021
shift       +0.264    +0.403    +0.477    +0.046    +0.030    +0.018
capture     +0.039    +0.192    +0.269    +0.048    +0.033    +0.021
==========  ========  ========  ========  ========  ========  ========

All in ns. Against signoff_02 the shift and capture constraint faults, the shift hold ends and the unbuffered test
ports are gone. What the run found new:

- Static IR drop fails on both rails, far beyond anything the grid's straps explain, and worst at SRAMs. The grid
  check passed, so every supply pin is reached, but some SRAMs hang on paths of high resistance. The floorplan log
  has the lead: ``[WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (282.9600, 164.1080) on M6 for nets: VDD,
  VSS`` and the same for the left column, so the M6 straps, the only way from M5 up to the M8 and M9 mesh, are
  missing over most of the core. Not mended yet.
- Seven pins of two repair buffers' nets are up to 8 ps over the 0.32 ns slew limit at SS; the flow's extraction
  reads them under it.

Not finished when the run was stopped:

- gatesim: 95 of its 96 runs had ended, 91 passing. The run ring failed on the final netlist from all four starts
  (1,883 errors from 29.8 us): its test-mode part makes ring accesses in shift, which the RTL serves because it has
  no chains, while in the netlist scan_en turns every flop onto its chain. The run tracking from all ones on the
  final netlist had not started.
- drc: 82 of its 169 windows had ended, with 54,853 markers among them, most V5.M6.AUX.2 (17,622), V4.M5.AUX.2
  (6,636), LIG.S.4-5 (6,461), V7.M8.AUX.2 (4,518), M4.S.5 (4,308) and V2.M3.AUX.2 (3,279). Not analysed yet.
- mutants had just started; CI's run of the same bench at commit 756aafe caught 25 of 30 in the all-modules draw
  and 14 of 20 in the control draw.
- clocks, sdc, constrained, exceptions, routing, macros, goals and record had not reported.

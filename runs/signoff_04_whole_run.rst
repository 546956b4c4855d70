signoff_04: the whole sign-off of the layout with the stacked-via grid
=======================================================================

The layout that ``make`` builds at commit 3451678 (RTL frozen at 45d30be; the grid of run grid_01, the ECO slew
target, the rewritten test-mode part of the run ring) was built from a fresh clone. Its final DEF and netlist were
byte for byte those of run grid_01. ``make signoff`` then ran ``signoff run signoff/lobelia_vio.toml --record -j 4``
from 05:30 to 09:12 (3 h 42 min) and wrote its line in ``runs/signoff.csv``, and then the project's own checks, all of which passed; ``make
signoff`` exited 1 because the sign-off run failed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 123 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 133 s
   PASS  lvs          7 of 7 items passed, 796 s
   PASS  equiv        6 of 6 items passed, 894 s
   PASS  bench        18 of 18 items passed, 925 s
   PASS  coverage     3 of 3 items passed, 994 s
   PASS  grid         7 of 7 items passed, 1292 s
   PASS  crossings    17 of 17 items passed, 1534 s
   PASS  rtl          7 of 7 items passed, 2115 s
   PASS  power        5 of 5 items passed, 3758 s
   PASS  placement    4 of 4 items passed, 4412 s
   PASS  ir           2 of 2 items passed, 5347 s
   PASS  electrical   19 of 19 items passed, 5902 s
   PASS  parasitics   3 of 3 items passed, 5904 s
   PASS  slack        66 of 66 items passed, 5917 s
   PASS  corners      14 of 14 items passed, 5920 s
   PASS  macros       19 of 19 items passed, 8830 s
   PASS  gatesim      24 of 24 items passed, 10517 s
   FAIL  drc          3 of 4 items passed, 10960 s
           fail rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm' at (92.02, 142.02) in lobelia_vio, (212.02, 78.34) in lobelia_vio, (192.02, 78.34) in lobelia_vio and 10 more; stock blocks have none
   PASS  exceptions   3 of 3 items passed, 11007 s
   FAIL  clocks       24 of 27 items passed, 11009 s
           fail slew/func/TT: 61.124 ps (at most 60), u_filter.u_memory.cov_value_5[12]$_DFF_P_/CLK; 3 of 28018 pins over
           fail slew/shift/TT: 61.124 ps (at most 60), u_filter.u_memory.cov_value_5[12]$_DFF_P_/CLK; 3 of 28018 pins over
           fail slew/capture/TT: 61.124 ps (at most 60), u_filter.u_memory.cov_value_5[12]$_DFF_P_/CLK; 3 of 28018 pins over
   PASS  sdc          35 of 35 items passed, 11011 s
   PASS  constrained  26 of 26 items passed, 11153 s
   PASS  routing      5 of 5 items passed, 11801 s
   OPEN  mutants      1 of 2 items passed, 13297 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); see /var/cache/lobelia_build/so04/signoff/lobelia_vio/mutants/mutants.csv [open: 25 of 30 caught (8 ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=2675 synth_cells=1.2043e+05 die_area_um2=80679 core_area_um2=79456 cell_area_um2=20073 wire_length_um=1.2054e+06 power_mw=110.48 period_ns=0.986 setup_slack_ns=0.016047 hold_slack_ns=0.015815 timed_endpoints=1.4721e+05 exceptions=38 excepted_endpoints=87899 max_delays_ns=2.836
   SIGNOFF FAIL lobelia_vio (not signed off): 25 passed; failed: drc, clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK occ_capture PASS 20 cycles shortest wait over 16 patterns
   CHECK reset_x PASS 6216 samples without an unknown control output
   CHECK slvt_share PASS 13.0% (19185 of 147431 cells, limit 35%)
   CHECK utilization PASS 53.6% (target 53% within 1.0 points, core 65005 um2)
   CHECK clock_insertion_func_ss PASS pclk 345 ps, fclk 350 ps (window 325 to 375 ps)
   CHECK clock_insertion_capture_ss PASS pclk 345 ps, fclk 350 ps (window 325 to 375 ps)
   CHECK clock_skew_func_ss PASS pclk 38 ps, fclk 38 ps (limit 80 ps)
   CHECK clock_skew_func_ff PASS pclk 24 ps, fclk 24 ps (limit 80 ps)
   CHECK clock_skew_capture_ss PASS pclk 38 ps, fclk 38 ps (limit 80 ps)
   CHECK clock_skew_capture_ff PASS pclk 24 ps, fclk 24 ps (limit 80 ps)
   CHECK scan_shift PASS 16 chains of 1743 to 1744 flops, 27902 of 27902 scan flops, 0 misses
   CHECK scan_sim PASS 16 chains of 1743 to 1744 flops, 0 mismatches in 28034 bits, 0 untraced, 0 flops off

The run read the pending list of commit 3451678 at its start, so drc and clocks count as failed: their rows were
written into signoff/pending while the run went on, after the project's own deck run and then the checks themselves
had reported, and did not enter this verdict. The mutants row was in the list from the start.

Worst slack by mode and corner, from the slack check's path reports (ns):

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +0.034    +0.189    +0.273    +0.041    +0.030    +0.021
shift       +0.126    +0.323    +0.431    +0.041    +0.030    +0.016
capture     +0.016    +0.189    +0.273    +0.041    +0.030    +0.020
==========  ========  ========  ========  ========  ========  ========

Against signoff_03, on the same RTL:

=================================  ====================  ====================
Item                               signoff_03            signoff_04
=================================  ====================  ====================
IR drop, VDD / VSS (SS)            28.9% / 227.5%        1.14% / 1.66%
Slew at SS                         7 pins, 327.7 ps      met, worst 256 ps
gatesim                            ring failed           24 of 24
drc, rules beyond stock blocks'    not finished          M9.W.5 (13 markers)
clocks                             not finished          clock slew at TT
                                                         61.1 ps at 3 pins
exceptions, routing, sdc,          not finished          pass
constrained, macros
=================================  ====================  ====================

What stays open from this run:

- drc: the 6 um M9 lines break M9.W.5 (the kit's widest M9 is 2 um). The deck, run by the project on this layout
  over the whole die, also found M4.W.3 and M4.S.2 (run grid_02), which the 169 judged windows missed. Commit
  53fe771 mends all three, and sign-off's drc check alone passes on its layout (run signoff_05, in the record of
  grid_02). The drc row was taken out of signoff/pending with that run.
- clocks: three register clock pins of the covariance store's value registers see 61.1 ps at TT against the kit's
  60 ps. The tree stage does not yet keep a margin on the leaf slew.
- mutants: the all-modules draw catches 25 of 30 (at least 26), with survivors 1, 12, 17, 28 and 30, each traced
  through the RTL and the microcode ROM and found unobservable under any use the interface allows (by reasoning, in
  signoff/pending); the control draw catches 75%.

The IR check's feed points were the 40 points of each net in signoff/lobelia_vio.sources.toml of that commit; the
power check's workload gave 110 mW, 81 mW of it in the SRAMs.

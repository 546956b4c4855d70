signoff_06: the whole sign-off of the layout with SRAM leaves on BUFx16f and macros facing their logic
======================================================================================================

The layout that ``make`` builds at commit a66958b (RTL frozen at 45d30be; the clock trees of cts_03 and the floorplan
of place_07) was built from a fresh clone. Its final DEF was byte for byte that of build ck02. ``make signoff THREADS=8``
ran the flow (16 min) and then ``signoff run signoff/lobelia_vio.toml --record -j 4`` from 14:19 to 20:20 (6 h 2 min),
which wrote its line in ``runs/signoff.csv``, and then the project's own checks, all of which passed; ``make
signoff`` exited 0. An earlier start of the same run (so07) was cut off by the machine's restart after its power
check and left no verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    7 of 7 items passed, 148 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 1018 s
   PASS  bench        18 of 18 items passed, 1754 s
   PASS  crossings    17 of 17 items passed, 2578 s
   PASS  coverage     3 of 3 items passed, 2932 s
   PASS  lvs          7 of 7 items passed, 2972 s
   PASS  rtl          7 of 7 items passed, 4132 s
   PASS  grid         7 of 7 items passed, 5105 s
   PASS  placement    4 of 4 items passed, 5142 s
   PASS  power        5 of 5 items passed, 9121 s
   PASS  electrical   19 of 19 items passed, 11966 s
   PASS  parasitics   3 of 3 items passed, 11966 s
   PASS  slack        66 of 66 items passed, 11981 s
   PASS  corners      14 of 14 items passed, 11991 s
   PASS  gatesim      24 of 24 items passed, 13954 s
   PASS  drc          3 of 3 items passed, 16916 s
   PASS  ir           2 of 2 items passed, 17098 s
   PASS  macros       19 of 19 items passed, 17351 s
   OPEN  mutants      1 of 2 items passed, 18669 s
   PASS  exceptions   3 of 3 items passed, 20672 s
   PASS  clocks       27 of 27 items passed, 20674 s
   PASS  sdc          35 of 35 items passed, 20676 s
   PASS  constrained  26 of 26 items passed, 20939 s
   PASS  routing      5 of 5 items passed, 21701 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=2675 synth_cells=1.2043e+05 die_area_um2=80679 core_area_um2=79456 cell_area_um2=20023 wire_length_um=1.191e+06 power_mw=110.37 period_ns=0.986 setup_slack_ns=0.020444 hold_slack_ns=0.013244 timed_e
   SIGNOFF OPEN lobelia_vio (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK occ_capture PASS 20 cycles shortest wait over 16 patterns
   CHECK reset_x PASS 6216 samples without an unknown control output
   CHECK slvt_share PASS 12.1% (17728 of 146595 cells, limit 35%)
   CHECK utilization PASS 53.6% (target 53% within 1.0 points, core 65005 um2)
   CHECK clock_insertion_func_ss PASS pclk 353 ps, fclk 352 ps (window 325 to 375 ps)
   CHECK clock_insertion_capture_ss PASS pclk 353 ps, fclk 352 ps (window 325 to 375 ps)
   CHECK clock_skew_func_ss PASS pclk 30 ps, fclk 26 ps (limit 80 ps)
   CHECK clock_skew_func_ff PASS pclk 20 ps, fclk 21 ps (limit 80 ps)
   CHECK clock_skew_capture_ss PASS pclk 30 ps, fclk 26 ps (limit 80 ps)
   CHECK clock_skew_capture_ff PASS pclk 20 ps, fclk 21 ps (limit 80 ps)
   CHECK scan_shift PASS 16 chains of 1743 to 1744 flops, 27902 of 27902 scan flops, 0 misses
   CHECK scan_sim PASS 16 chains of 1743 to 1744 flops, 0 mismatches in 28034 bits, 0 untraced, 0 flops off

Worst slack by mode and corner, from the run's figures (ns):

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +0.020    +0.175    +0.262    +0.052    +0.032    +0.019
shift       +0.328    +0.441    +0.501    +0.045    +0.030    +0.015
capture     +0.020    +0.175    +0.262    +0.045    +0.026    +0.013
==========  ========  ========  ========  ========  ========  ========

Against signoff_04:

=================================  ========================  ========================
Item                               signoff_04                signoff_06
=================================  ========================  ========================
Setup, func, SS                    +0.034 ns                 +0.020 ns
Hold, worst of all modes           +0.016 ns                 +0.013 ns
Clock slew at TT, worst            61.1 ps (3 pins over)     45.2 ps
IR drop, VDD / VSS                 1.14% / 1.66%             1.80% / 1.81%
drc                                M9.W.5 (13 markers)       pass
Clock insertion, SS (own check)    pclk 345, fclk 350 ps     pclk 353, fclk 352 ps
Skew, SS / FF (own check)          38 / 24 ps                30 / 21 ps
SLVT share (own check)             13.0%                     12.1%
Wire length                        1,205,400 um              1,191,026 um
Power, workload                    110.5 mW                  110.4 mW
Verdict                            SIGNOFF FAIL              SIGNOFF OPEN
=================================  ========================  ========================

The IR drop is the first sign-off figure of the grid of grid_02 (2 um mesh lines, single-row vias onto the SRAMs),
on a layout whose trees and macro orientations have also changed since signoff_04; the project's estimate for that
grid had given 2.00% / 1.67% (``runs/grid_02_kit_widths.rst``). Both rails stay under the 3% limit.

The mutants check also ran alone on the same commit (run mutants_01, ``signoff run signoff/lobelia_vio.toml --only
mutants -j 3``, 63 min, from 14:03) alongside the start of this run: the same 25 of 30 and 15 of 20, with the same
survivors. Its notes name each survivor's place, which the mutants row of ``signoff/pending`` now quotes; survivor 17
is the pclk controller's mux select stuck at 0 at its inverter (``rtl/common/clock_mux.sv``), which lets a pulse
through only when ``scan_en`` rises again some 16 to 22 pclk cycles after its fall, inside the capture phase's 30 ns.

CI (``.ci/run`` with an empty HOME, on a fresh clone of the same commit) ran during this run and passed its nine
steps in 44 min 39 s.

What stays open from this run: the mutants check's all-modules draw (25 of 30, 26 needed), in ``signoff/pending``
with each survivor's reason. Every other check passed or had nothing to judge.

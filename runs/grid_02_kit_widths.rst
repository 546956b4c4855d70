grid_02: mesh lines at the kit's widest, single-row vias onto the SRAMs
=======================================================================

The grid of grid_01 was checked with the flow's KLayout deck before sign-off judged it: every rule on M4 to M9 and
V4 to V9 over the whole die, and all rules on 21 windows of 20 um that cover each kind of grid shape, with a border
wide enough that no shape is cut inside a window. Three rules that stock blocks do not break had markers:

============  =======  ===============================================================================
Rule          Markers  Cause
============  =======  ===============================================================================
M9.W.5        14       every 6 um M9 line; the kit's widest M9 is 2 um
M4.W.3        17,764   the 96 nm M4 landings of the two-row M4 to M5 vias onto the SRAM supply pins;
                       the SRAMs have no layout, so the landings stand alone at four times the
                       minimum width
M4.S.2        86       at the left edge of the second template column, where a VSS strap straddles
                       the macro's side and its via sits 28 nm from a signal wire into the next pin
============  =======  ===============================================================================

The changes:

- M8 and M9 lines 2 um wide, and M9 every 20 um for each net instead of 40, so that a bump still lands on a line
  of its net every 40 um. The bump grid of each net starts on whichever of its first two M9 lines leaves the least
  core beyond the outermost bumps, so both nets now end at most 26 um from the core's edge.
- The vias onto the SRAMs' M4 pins built from the kit's VIA45 (one row of three cuts, a 162 x 24 nm landing). A
  first try with one row of the wide power via kept its 96 nm landing, which follows the pin's height, and the deck
  still found M4.W.3 there (16,450 markers, whole die).
- The M4 to M5 vias within 0.3 um of a macro's left or right side are removed after the grid is made (986 of
  them); every SRAM keeps at least 84 vias on each net.

================================  ===============  ===============
Figure                            grid_01          grid_02
================================  ===============  ===============
Drop estimate, VDD (grid-drop)    1.83%            2.00%
Drop estimate, VSS (grid-drop)    2.34%            1.67%
Setup, func, SS (ECO)             +29.0 ps         +28.9 ps
Hold, func, FF (ECO)              +20.9 ps         +21.2 ps
Setup, shift, SS (ECO)            +53.3 ps         +150.1 ps
Hold, shift, FF (ECO)             +18.4 ps         +18.1 ps
Setup, capture, SS (ECO)          +16.8 ps         +15.4 ps
Router markers                    40 (notch)       40 (notch)
Design area                       38,975 um2       38,937 um2
================================  ===============  ===============

The same deck checks on this layout found no marker of any rule that stock blocks do not break: M4 to M9 and V4 to
V9 over the whole die in four tiles, all rules from M1 up in the same 23 windows (the two new ones on the second
template column's left edge), and every layer in one window over logic. The front-end rules ran on that one window
only, and M1 to M3 only in the windows. The stock rule V4.M5.AUX.2 now marks each cut of the new SRAM vias, about
25,500 markers in all, which sign-off counts among its stock markers and does not judge.

The drop estimates come from ``make grid-drop`` on each routed layout (144 mW, SRAMs at signoff_03's workload powers),
the timing from the ECO stage on the flow's own extraction.

Sign-off's drc check alone on this layout (run signoff_05, ``signoff run signoff/lobelia_vio.toml --only drc -j 6`` in a
fresh clone of commit 53fe771, whose ``make finish`` gave a final DEF byte for byte that of this run):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1638 s
           note: the deck ran on 169 of the die's 841 windows; --seed draws others
           note: 100619 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL lobelia_vio (not signed off): 1 passed; not run: lock, design, bench, ...

A second run on the same clone (``--only slack,electrical,grid,lvs,routing,placement -j 6``, from 09:46) passed
placement (4 of 4 items), lvs (7 of 7) and grid (7 of 7). It was stopped at 10:16, for lack of time, while slack,
electrical and routing were still running, so those three have not been judged on this layout, and neither have
ir, clocks, gatesim or any other check.

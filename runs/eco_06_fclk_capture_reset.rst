eco_06: the layout of the capture engines' fclk reset mend and the electrical repair of constant nets
=====================================================================================================

Two changes go into this layout. The capture engines now return to idle while the filter's reset flag is high
(commit 659233c), which changes synthesis, so the whole flow ran again. And the flow now repairs slew and load on
the nets that case analysis holds constant, with a lower slew target in the ECO stage (commit 0a68b6c), since whole
run signoff_21 failed electrical on layout eco_05. ``make finish THREADS=8`` ran in the project's checkout with the
files of commit 7a723de, from placement onwards on the synthesis of the same RTL, in 21 minutes 20 seconds. The
final DEF has md5 9cb0564c3cfde911b1104797d70c6970 and the final GDS d83813708ad775ebe0982dab1bc4ba99.

Electrical repair
-----------------

Sign-off read ``test_mode``'s net ``_041379_`` at 0.71 ns on eco_05. Every mode holds ``test_mode`` by case
analysis, and ``scan_en`` in func and capture, so timing gives the nets of their cones no slew. A probe session on
eco_05's final database (not kept in the tree) read 749 ps at the inverter's output on the flow's extraction once
the case analysis was lifted, and nothing with it. The block's settings now name both ports as ``constant_ports``.
Placement, the clock stage and the route stage lift their case analysis around ``repair_design``. The ECO's last
session extracts, lifts it, repairs slew and load and routes the changed nets again, and the finishing stage writes
its electrical report with it lifted. On eco_05's database that last step resized the one driver and left no
violation at 300 ps.

The two hold buffers at 0.322 ns were the end of a chain of HB1xp67 cells. The same probe read sign-off's SS
extraction of eco_05 (``signoff run --only parasitics``) beside the flow's, pin by pin over 180 ps. The median pin
read 1% lower on sign-off's, but pins on chains of hold and repair buffers read up to 17% higher (``hold25251/A``
275.9 against 322.4 ps, ``hold32984/Y`` 275.4 against 321.3 ps), and no other pin over 11%. The ECO's slew target
goes from 300 to 260 ps, which leaves 23%.

================================================  ===================  ===================
Slew, with the constant ports lifted              eco_05               first build of eco_06
================================================  ===================  ===================
Worst pin, flow's extraction, SS                  749.9 ps             255.2 ps
Worst pin, sign-off's extraction, SS              709.9 ps             257.7 ps
Pins over 0.32 ns, sign-off's extraction, SS      6                    0
================================================  ===================  ===================

The first build of eco_06 had the flow of commit 0a68b6c. Its shift session differs from eco_06's (below), so
the figures of the last column are not those of the final layout, whose slew only the whole sign-off reads. Its
finishing report, with the constant ports lifted, lists no electrical violation.

Router markers
--------------

The new placement left three markers on M2 between net ``_095191_`` and the flop
``u_filter.u_regs.window_data[2][11]`` after every round of the router (43 markers in all). The ECO's last session
now gives each cell that such a marker names one site of padding on each side, legalizes, and routes its nets and
the marker's net again. That left the 40 markers at the pins on the die's notch, the same kinds and number as
every earlier layout (``final_marker_drc.rpt``; ``final_drc.rpt`` and ``final_constant_drc.rpt`` are the two
routes before it).

The scan_en bound in shift
--------------------------

The gate that synthesis shares between the two controllers' ``scan_en`` synchronizers (``_137598_``, scan_en or
not test_mode) is placed beside the ``fclk`` controller at the left edge, and the path to the ``pclk`` controller's
synchronizer runs from the port at (45, 0) to (5.7, 95.6) and across to (165, 161), 365 um where 281 um would
reach it. The ECO's shift session read -4.210 ns on the bound, against -4.172 ns on eco_05. Three attempts:

==========================================================================  ==================  ==========
Attempt                                                                     Shift ECO session   Kept
==========================================================================  ==================  ==========
None (first build of eco_06)                                                -4.210 ns           
A repair aim of 150 ps on chip for the bound in the shift session           -4.190 ns           yes
A copy of the gate for the pclk controller, made before placement          -4.190 ns           no
The copy with its own copy of the scan_en inverter ahead of it              -4.249 ns           no
==========================================================================  ==================  ==========

The copy was placed beside the original at the left edge, and with the inverter copy the path grew. The aim
upsized the chain only. The port's arrival under the shift constraints also rose by 14 ps in the copy's build,
with the sclk tree. eco_06 keeps the aim (commit 7a723de), and the path stays 18 ps longer than eco_05's on the
flow's extraction.

Figures
-------

==============================================  ===============  ===============
Flow figure                                     eco_05           eco_06
==============================================  ===============  ===============
Setup, func, SS (finishing stage)               +20.9 ps         +31.9 ps
Hold, func, FF (finishing stage)                +21.6 ps         +21.8 ps
Setup / hold, capture (ECO session)             +14.1 / +19.9    +23.1 / +20.5
Hold, shift, FF (ECO session)                   +16.8 ps         +17.1 ps
Setup, shift, scan_en bound (ECO session)       -4.172 ns        -4.190 ns
Worst register clock pin slew, TT               48.4 ps          45.9 ps
Hold buffers of the scan hold stage             3,777            3,794
Cell area (finishing stage)                     39,165 um2       39,219 um2
Router markers (at the die's notch)             40               40
==============================================  ===============  ===============

The figures are the flow's own, on its extraction (``final_timing.rpt``, ``final_clock_slew.rpt``, the stage logs).
The worst register clock pin is ``u_filter.u_sequencer.cmd_data[17]``, and no pin of the 28,382 is over the
finishing check's 58 ps. The global route ends with no overflow, its tightest area at 122% of what detailed
routing fills.

views_10 built the hand-off views of eco_06 and checked them (``make views-check THREADS=2`` and ``make
views-check-bad THREADS=2``, 10 minutes 46 seconds, beside the first quarter hour of sign-off run signoff_22). Each
timing model was written in a session of its own, one mode and one corner. The views' own check passed in all nine
mode and corner pairs. Its tightest setup is +3.6 ps at SS in func and capture (``pose_ready``; +4.3 ps on eco_05),
and its tightest hold is +8.5 ps at FF in func and capture (``pose_data[128]``; +26.2 ps on eco_05) and +9.1 ps at FF
in shift. The bad view (the func model at SS without the arcs of ``pix_valid``) was reported as missing two arcs, as
it should be. At SS the check reads the model's insertion at 397.3 ps on ``pclk`` and 379.0 ps on ``fclk``.

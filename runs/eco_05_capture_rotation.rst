eco_05: the layout of the capture rotation
==========================================

The microcode's prediction round now starts after the last view given a capture (commit ad2352b, ROM of 960 words).
The ROM is logic in the filter, so synthesis changed and the whole flow ran again: ``make finish THREADS=8`` in the
project's checkout at ad2352b, from synthesis onwards, in 20 minutes 48 seconds. No setting of the constraints or the
flow changed. The final DEF has md5 2440e1a8c3346939f77fa1ebae4c56b9 and the final GDS
e21a00cb5a093a718f59a59b82095ab6.

==============================================  ===============  ===============
Flow figure                                     eco_04           eco_05
==============================================  ===============  ===============
Setup, func, SS (finishing stage)               +17.8 ps         +20.9 ps
Hold, func, FF (finishing stage)                +21.1 ps         +21.6 ps
Setup / hold, capture (ECO session)             +15.7 / +20.5    +14.1 / +19.9
Hold, shift, FF (ECO session)                   +16.7 ps         +16.8 ps
Worst register clock pin slew, TT               46.0 ps          48.4 ps
Hold buffers of the scan hold stage             3,582            3,777
Cell area (finishing stage)                     39,175 um2       39,165 um2
Router markers (at the die's notch)             40               40
==============================================  ===============  ===============

The figures are the flow's own, on its extraction (``final_timing.rpt``, ``final_clock_slew.rpt``, the stage logs).
The worst register clock pin of eco_05 is ``u_filter.u_imu_receiver.second_word[78]``, and no pin of the 28,381 is
over the finishing check's 58 ps. Shift setup reads -4.17 ns on the ``scan_en`` bound alone, as before. The global
route ends with no overflow (final congestion report), its tightest area at 120% of what detailed routing fills. The
40 router markers are 20 shorts and 20 end-of-line spacings at the pins on the die's notch, the same kinds and number
as eco_04's. eco_03 also had 40 at the notch, and sign-off's drc check passed it in signoff_18.

views_09 built the hand-off views of eco_05 and checked them (``make views-check THREADS=2`` and ``make
views-check-bad THREADS=2``, 14 minutes 49 seconds, beside the first half hour of sign-off run signoff_21). Each
timing model was written in a session of its own, one mode and one corner. The views' own check passed in all nine
mode and corner pairs. Its tightest setup is +4.3 ps at SS in func and capture (``pose_ready``), and its tightest hold
is +26.2 ps at FF in func and capture (``pose_data[126]``). The bad view (the func model at SS without the arcs of
``pix_valid``) was reported as missing two arcs, as it should be. At SS the check reads the model's insertion at
382.3 ps on ``pclk`` and 367.9 ps on ``fclk``. The func model's ``max_clock_tree_path`` at the table's first input
slew is 376.2 ps on ``pclk`` and 361.9 ps on ``fclk``, rising. Leakage is 3.585 mW at SS, 2.829 mW at TT and
2.784 mW at FF.

cts_03: the leaves that clock an SRAM
=====================================

Whole run signoff_04 missed the kit's 60 ps clock slew at TT at three register clock pins (61.1 ps worst, at
``u_filter.u_memory.cov_value_5[12]``). Sign-off's TT timing view of that run (its own extraction) puts 352 of the
28,018 register clock pins between 50 and 61 ps and all others under 40 ps. The pins over 45 ps sat on 19 leaf nets,
each of which also carried an SRAM clock pin: the tree stage builds the trees on the registers alone and hangs each
SRAM clock pin on the nearest leaf afterwards, and a BUFx6f leaf sized for some 7 fF of registers then drove 25 fF
more (the 256x64 array's clock pin). The worst pin's leaf, ``clknet_leaf_54__030003_``, had 37.8 fF on a BUFx6f and
57.7 ps at the buffer's output.

The tree stage now swaps the driver of every leaf that takes an SRAM clock pin for a BUFx16f
(``clock_macro_leaf_buffer``), after the pin is attached and before the insertion is raised at the root, so the
insertion and skew measured afterwards include it.

================================================  ====================  ====================
Register clock slew at TT, worst                  before                after
================================================  ====================  ====================
Sign-off's extraction, layout of commit 3451678   61.1 ps (signoff_04)  not run
Sign-off's extraction, layout of commit a66958b   not run               45.2 ps (signoff_06)
Flow's extraction (``final.spef``), build ck01    not run               40.8 ps
Flow's extraction, build ck02 (floorplan of       not run               45.7 ps
``place_07``)
================================================  ====================  ====================

Build ck01 is the layout of commit cd93709, built by ``make`` from the placement of grid_02; its ECO ended with
func setup +22.8 ps, capture +16.6 ps, hold +18.8 ps in shift, no global-route overflow and the same 40 router
markers at the notch. Whole run signoff_06 judged the trees of build ck02 (commit a66958b) on sign-off's own
extraction: its clocks check passed 27 of 27 items, and its TT timing view puts the worst register clock pin at
45.2 ps.

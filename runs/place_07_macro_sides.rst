place_07: macros facing their own logic
=======================================

The placed-design check held every macro to a channel in front of its pins but did not ask whether its logic lay
in front of them. It now takes, for each macro, the mean x of the standard cells on its signal nets (clock and
supplies left out) and misses a macro whose pin edge faces away from that mean. On the placement of commit cd93709
(build ck01, the floorplan of grid_02) it missed three macros:

======================================================  ===========  ===============================================
Macro                                                   Pins faced   Cells on its nets beyond the macro
======================================================  ===========  ===============================================
``u_filter.u_pose_history.u_macro.u_macro``             east         103 of 149, in the pin strip by the pose pins
``u_vision.u_template_store.g_bank[0].u_gy.u_macro``    west         97 of 138, in the channel of the second column
``u_vision.u_template_store.g_bank[0].u_intensity_gx``  west         246 of 266, same
======================================================  ===========  ===============================================

"Beyond" counts the cells whose straight line to the macro's pin edge crosses a macro, by a rough count of the
project's (not a check): 798 of 4,193 cells on all macros' nets in ck01.

Two floorplans were placed from the same netlist:

====================================================  ============  =====================  ========================
Floorplan                                             Side check    Cells beyond a macro   Routed
====================================================  ============  =====================  ========================
ck01: as grid_02                                      3 misses      798 of 4,193           yes (cts_03)
ck02: pose history faces west, template column 0      passes,       318 of 4,273           yes
faces east                                            nearest 9.6
                                                      um
ck03: as ck02, and template column 2 faces east too   1 miss        269 of 4,309           no
                                                      (column 2's
                                                      256x128)
====================================================  ============  =====================  ========================

ck02 was kept. It changes no macro's location, only the orientation of three macros, and the first column's
registers sit where the placer put them before, in the channel that it now shares with the second column. Its
routed ECO gave func setup +23.2 ps, capture +23.2 ps, hold +16.3 ps (capture) and +18.7 ps (shift, func), no
global-route overflow after the extra iterations, 3.0% of the die above full in the global route (2.8% in ck01),
1,503,986 um of wire (1,502,131) and the same 40 router markers at the notch. Its worst register clock slew at TT on
the flow's extraction is 45.7 ps.

Still open after ck02: 169 of the 404 cells on the fourth column's nets lie in the third column's channel, so
their nets cross the third column (the rough count above), and ck03 shows that turning the third column only moves
that to it. The placer draws these registers towards the lanes at the inner corner; keeping each bank's registers
in its own channel would take a placement region for them, which was not tried.

``make check-placed-bad`` turns the pose history around in the placed design and passes only when the check
reports that macro; on ck02 it reports it 12.2 um the wrong side.

route_01: pins off the routing tracks
=====================================

The first routed run took the cts_01 database through global route, repair on global-route parasitics, detailed
route and fill. Global routing ended without overflow after four rounds of rerouting, but the detailed route stopped
with 510 markers that no iteration removed:

=========================================  =====  =====  =====  =====
Marker                                     M4     M5     M6     M7
=========================================  =====  =====  =====  =====
Wire off the track (RightWayOnGridOnly)    188    45     192    45
End-of-line spacing                        1      9      1      9
Short                                      1      9      1      9
=========================================  =====  =====  =====  =====

Every RightWayOnGridOnly marker sat on a port. The floorplan spreads the pins evenly along each edge, so their
centres fell between the tracks of M4 to M7, where the kit allows wires on the tracks alone. The floorplan now
centres each pin on the nearest track of its layer (``nearest_track`` in the floorplan library), which moves no pin
by more than half a track pitch and keeps every pin on its edge and layer.

The 40 markers left after that fix are end-of-line spacing and shorts between the notch pins (pclk, prst_n and the
pixel port) and the die's own notch, which the router counts as an obstruction right at the pin's end, so that no
wire can mend them. Sign-off's routing check, which runs the router's checker afresh on the DEF,
does not count the notch and passed that layout:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 779 s
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       19 of 19 items passed

=========================  ================  ================
Figure                     route_01 (first)  pins on tracks
=========================  ================  ================
Global-route overflow      0                 0
Router markers at the end  510               40 (notch only)
Sign-off routing check     not run           pass
Setup WNS, estimate (ps)   +23.3             +28.3
=========================  ================  ================

The same run gave the first sign-off timing, recorded in signoff_01.

place_09: routing over the template columns, held at the floorplan
===================================================================

Two weaknesses were left by route_03 and place_07. Routing over the first template column depended on the netlist:
a synthesis with the capture-mode crossing bounds also in func (route_03's settings, 121,934 cells against
120,447) had failed to route there. And part of the fourth column's bank registers sat in the third column's
channel, so their nets crossed the third column. Each column is 16.72 um wide, and over its two SRAMs only M6 runs
horizontally, between the M6 straps (78 tracks per 5 um of height, of which each strap pair takes about 7).

Both netlists were taken through global route on the floorplan of commit fe7f952 and on the new one. The second
netlist is the frozen RTL synthesized with route_03's settings: ``make route BUILD=build/alt/lobelia_vio
SYNTH_SDC=build/alt/func_register_ends.sdc``, where the SDC is ``constraints/func.sdc`` with ``crossings.sdc``
replaced by a copy whose first ``if {$sdc_mode eq "capture"}`` reads ``if {$sdc_mode ne "shift"}``. Builds fp2 and
fp3 ran on four threads, the others on eight.

Reading the congestion
----------------------

The global-route guides of the tree stage were read net by net (a script of the run, not committed): for each
template column, the nets whose guide on M2, M4 or M6 spans the column's width below its top, and the units at
their ends. On the old floorplan the frozen netlist sent 342, 751 and 635 nets across the first three columns, 92%
of them on M6. Most ends are unnamed logic, but those that are named are lanes on both sides of the first column
and template bank registers in the wrong channel (bank 3's in the third column's channel, bank 0's west of the
first column and in the second column's channel). The lanes read every bank through the bank select, so the placer
draws bank registers towards them, and the bank buses and the lanes' own nets then cross the columns at the height
of the lanes (y 0 to 60 um). The densest bands were at the bottom and at y 35 to 50 um, around the 1.08 um step
between a column's two SRAMs. The second netlist's router markers sat exactly there: 49 of its 93 markers lay on
the first column's edges at y 32 to 53 um (M6 shorts, V5 and V6 cut spacing, M4 end-of-line).

Fix
---

- A routing gap of 6.48 um between the two SRAMs of each column, covered by a soft placement blockage, so that M2
  and M4 cross there too (the columns grow to 132.5 um, still 24 um clear of the notch).
- Each bank's read registers (``bank_out``) held to the channel that its pins face by an inclusive placement
  region: banks 0 and 1 share the channel between the first two columns, banks 2 and 3 have their own. The scan
  swap keeps a flop's placement group, since it replaces the instance.

A region that also held the lanes above the columns, between the template row and the notch, was tried first
(build fp1). The lanes' read is a round trip from the lane's read index through the bank select to the lane's
entry registers, so placed timing fell to -807 ps, and it was dropped. With the bank regions alone the bank select
spans the three channels: placed timing (before timing repair) fell from +21 ps to -351 ps, and the tree stage's
repair brought it to +14 ps (+42 ps before).

Results
-------

=====================================  ==============  ==============  ==============  ==============
Global route and detailed route        frozen, old     frozen, new     second, old     second, new
=====================================  ==============  ==============  ==============  ==============
Build                                  main (so08)     fp2             alt             fp3
First routes' overflow, tracks         24,638          23,028          28,736          24,457
Die above 100% of routable             3.0%            1.9%            3.8%            2.2%
Tightest area                          column 1,       region F,       region F,       region F,
                                       (173, 3) um     (71, 65) um     (65, 79) um     (71, 79) um
Overflow left after repair             none            none            2,179 tracks    none
                                                                       (rerouted)
Nets crossing columns 0 / 1 / 2        342 / 751 /     508 / 267 /     687 / 758 /     764 / 240 /
                                       635             174             634             199
Setup after global-route repair        +40.1 ps        +40.2 ps        +36.8 ps        +16.3 ps
Router markers left                    40, notch       40, notch       93: 49 on       40, notch
                                                                       column 0, 40
                                                                       notch, 4 other
=====================================  ==============  ==============  ==============  ==============

The 40 markers at the notch are the ones that every build leaves after detailed routing and that the ECO's
routing clears (run eco_01). With the new floorplan both netlists reach detailed routing with no global-route
overflow and no marker over a template column. The first column still carries the most crossing nets; its
densest band is now the bottom 5 um (100 nets on the frozen netlist), which routed clean on both.

No congestion picture is recorded. The layout tool draws none, and OpenROAD's offscreen GUI, after its own
global route of the tree stage's DEF, left the routing congestion heat map unpopulated in two tries, so the
figures above stand in for the pictures.

Placed-design check
-------------------

``make check-placed`` now holds each template column's bank registers to the channel that its pins face, between
its pin edge and the next macro, no higher than the column. On the old placement (signoff_06's build) it missed:

.. code-block:: text

   MISS  template channels: 38 bank registers outside their column's channel, such as
         {u_vision.u_template_store.bank_out\[0\]\[12\]$_DFF_P_ of column 0 at (116.6, 47.5)} ...

On builds fp2 and fp3 it passed (``all 768 bank registers of the four template columns in their own channels``),
with every other item as before; the macro-side margin fell from 9.6 um to 0.5 um.

Not tried: fewer or narrower M6 straps over the SRAMs, and the lanes' template buses routed in the channels. The
gap and the regions were put in together, so the table does not split their shares.

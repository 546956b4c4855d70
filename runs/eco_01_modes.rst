eco_01: test-port buffers, the scan_en tree and an ECO in each mode
===================================================================

This run took the 120,447-cell netlist through the flow with the mended crossing bounds (commit 36c1629) and three
flow changes (commit fb29edc): the port buffering with test_mode and scan_en released, setup repair in the shift
session after the tree, and a new ECO stage that repairs the routed database on extracted parasitics in shift,
capture and func, each in a session of its own, before the fill.

The first try of this run, without the shift setup repair, showed two faults that the old constraint faults had
hidden. scan_en reached the scan enables through a chain of some twenty buffers and inverters that electrical
repair had built, 1.68 ns after the pin against its 1.0 ns bound (-757 ps at SS, 11,911 ends), and in capture the
reset pins, asynchronous there, reached a few functional registers 18 ps past their 1.0 ns bound. Timing scan_en
against sclk with the tester's 4.5 ns budget was tried and dropped, because its bound into the controllers'
synchronizers then counts that input delay as well (-4.75 ns).

With setup repair in the shift session the scan_en tree went from -830 ps to +112 ps at placement. The functional
repair at global route then had to win back what that repair took out (-1405 ps before it, +14 ps after), which it
did. The ECO stage gave, on the flow's own extraction:

.. code-block:: text

   shift    Round 1 kept: setup slack 193.492, total 0.000, hold slack 18.271
   capture  Round 1 kept: setup slack 18.009, total 0.000, hold slack 21.514
   func     worst slack max 23.50, worst slack min 21.51

==============================  ==============  ==============
Flow timing (ps)                signoff_02      eco_01
==============================  ==============  ==============
Setup, func, SS                 +28             +23.7
Hold, func, FF                  +10             +21.5
Setup, shift, SS                not timed       +193
Hold, shift, FF                 +10             +18.3
Setup, capture, SS              not timed       +18.1
==============================  ==============  ==============

Routing: no global-route overflow, 40 router markers at the notch as before, design area 39,027 um2. The project's
checks on this layout, with the flow's parasitics: SLVT 12.3% of cells, utilization 53.6% over the L-shaped core
(65,005 um2), insertion 344 ps for both pclk and fclk in func and capture at SS, skew 36 and 25 ps at SS and 20 and
16 ps at FF, the netlist shift simulation through all 16 chains (1,743 to 1,744 flops, no mismatch), the OCC
netlist simulation (20 cycles shortest wait over 16 patterns) and the reset X simulation of the netlist (6,216
samples, no unknown control output). The whole sign-off of this layout is run signoff_03.

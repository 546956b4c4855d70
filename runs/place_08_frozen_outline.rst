place_08: the outline fixed at RTL freeze
=========================================

Until this run the floorplan derived the box and the notch from the synthesized area on every run, so any change of
the cell area would have moved the die, the pins, the grid and every macro. The block's settings now hold the frozen
box (284.04 um by 284.04 um), margin (1.08 um) and notch (113.40 um by 127.44 um), the values that the freeze
synthesis gave at 53%, and the floorplan only reports the utilization that results. The placed-design check holds the
DEF's outline to the same values.

The floorplan stage ran on the synthesized netlist of commit 0565a82 with the old script (build ``main``) and with
the new one (build ``fixed``), and both DEFs were compared with the one of signoff_06's build:

.. code-block:: text

   floorplan: box 284.04 x 284.04 um, notch from (170.64, 156.60), core 65005 um2
   floorplan: cells 15936 um2, macros 18582 um2, starting utilization 53.1% (aim 53%)
   cmp fixed/floorplan.def so08/floorplan.def: identical
   cmp fixed/floorplan.def main/floorplan.def: identical

The floorplan DEF is byte for byte unchanged, and so is every later stage, which starts from it. The placed-design
check passed on the placement of build ``main`` (``PASS  outline: L of 284.04 x 284.04 um, notch 113.40 x 127.44 um,
as frozen``), and failed on a copy whose notch was moved one site to the left:

.. code-block:: text

   MISS  outline: die 6 corners, box 284.04 x 284.04 um, notch 114.48 x 127.44 um, not the frozen outline

The block's ECO file
--------------------

The block's ECO steps (the mode order, the setup and hold margins and the slew target) moved from the block's
settings and the generic ECO stage into the block's own ECO file, and make runs one session a mode in the order that
file gives. A whole build of commit d90a3c9 with this change (build ``main``, from synthesis to the merged GDS, eight
threads at most) gave a final DEF byte for byte that of signoff_06's build:

.. code-block:: text

   cmp main/final.def so08/final.def: identical

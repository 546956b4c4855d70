synth_02: clock groups for synthesis, tried and dropped
=======================================================

Synthesis of the whole block reported one aim for all clocks: 'the clock of 986 ps is missed by 140 ps', with a filter
path (fclk, 1,111 ps) named as the latest. It builds every path to the aim of the clocks that time paths together, so
a filter path out of reach at 986 ps relaxed the vision core too. A trial gave synthesis a view of the functional
constraints with the four clocks in asynchronous groups, so that pclk and fclk each had their own aim. The sign-off
constraints were not changed. Both runs were made from commit 32871be with four threads, through placement.

.. code-block:: text

   without groups  FLOW-040 113057 cells; the clock of 986 ps is missed by 140 ps
   with groups     FLOW-040 116477 cells; the clock of 1111 ps is missed by 113 ps, at fclk, pclk by 89 ps

========================  ==============  ==============
Placed at SS, ideal       without groups  with groups
========================  ==============  ==============
pclk WNS (ps)             -43.75          -163.74
fclk WNS (ps)             -53.11          +24.43
TNS (ps)                  -144.5          -7,286
========================  ==============  ==============

The groups moved the whole miss onto pclk, into the scheduler's 128-wide window compare and candidate pick
(column_plane -> candidate_column, -164 ps), which is deeper than one pclk cycle once placed. The trial was dropped;
the scheduler's pick is the path to pipeline, and synthesis keeps the mode's own constraints.

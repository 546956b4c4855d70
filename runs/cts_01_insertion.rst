cts_01: clock trees to the insertion target
===========================================

The first clock tree stage placed each controller beside its clock pin (pclk at the notch's inner corner, fclk at
the middle of the left edge), took the 21 SRAM clock pins off the trees, built LVT buffer trees from the two
controllers and the rclk test mux, and hung each SRAM on the nearest leaf net of its register tree. The placed
database of run place_05 was used, and insertion and skew were measured by the project's own checks
(``make check-clock-insertion check-clock-skew``) on placement estimates at SS and FF.

With the tree builder's own limits (60 ps of slew, no skew bound), pclk missed the insertion window:

.. code-block:: text

   CHECK clock_insertion_func_ss FAIL pclk 416 ps, fclk 361 ps (window 325 to 375 ps)
   pclk: 17703 registers, mean 416.3 ps, from 387.4 to 464.7 ps

The pclk tree has to cover the whole vision region from the inner corner, and a path to a template bank showed nine
buffer stages of 25 to 45 ps behind the controller's pulse gate and mux (65 ps), plus a BUFx16f that the tree
builder put between the pin and the controller. We tried the tree builder's slew aim, sink cluster size and buffer
distance on that placement:

========================================  ===========  ===========  ==============
Tree settings                             pclk mean    fclk mean    pclk skew
========================================  ===========  ===========  ==============
slew 45 ps, skew 50 ps (first)            416 ps       361 ps       77 ps
slew 60 ps, skew 50 ps                    452 ps       371 ps       60 ps
slew 60 ps, clusters of 30                426 ps       349 ps       99 ps
slew 60 ps, clusters of 64                421 ps       363 ps       121 ps
slew 60 ps, buffers 120 um apart          443 ps       386 ps       66 ps
slew 30 ps, skew 40 ps                    396 ps       360 ps       81 ps
slew 20 ps, skew 40 ps                    488 ps       392 ps       55 ps
slew 35 ps, skew 60 ps                    392 ps       358 ps       63 ps
========================================  ===========  ===========  ==============

Sharper edges shorten the stages until the extra levels cost more than they save, and larger clusters lengthen the
leaves. The last setting was kept, and the buffer that the tree builder puts on each clock port was taken out again,
because the controller stands beside the pin and the port can drive its few cells directly. That brought both
domains into the window on placement estimates:

.. code-block:: text

   CHECK clock_insertion_func_ss PASS pclk 372 ps, fclk 339 ps (window 325 to 375 ps)
   CHECK clock_skew_func_ss PASS pclk 63 ps, fclk 70 ps (limit 80 ps)
   CHECK clock_skew_func_ff PASS pclk 66 ps, fclk 72 ps (limit 80 ps)
   CHECK slvt_share PASS 7.6% (9322 of 122383 cells, limit 35%)

Repair after the tree, with the constraints read again so that the port budgets count from the mean arrival, took
setup from -305 ps (the FMA lane's clock-gate enable, against a gate clocked early in the tree) to +17.7 ps at SS and
hold from -60 ps (IMU inputs) to +10.2 ps at FF, with 1,291 hold buffers.

=======================  ==============  ==============
Figure                   first tree      cts_01
=======================  ==============  ==============
pclk insertion (SS)      416 ps          372 ps
fclk insertion (SS)      361 ps          339 ps
pclk / fclk skew (SS)    77 / 53 ps      63 / 70 ps
Setup WNS after repair   not repaired    +17.7 ps
Hold WNS after repair    not repaired    +10.2 ps
=======================  ==============  ==============

pclk sat 3 ps under the top of the window on placement estimates. Extraction after routing moved both domains well
below it, which record cts_02 takes up. The skew check counts registers only; the SRAMs hang on leaf nets and are
judged by sign-off's timing.

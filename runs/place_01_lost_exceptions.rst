place_01: crossing bounds lost after the scan swap
=================================================

The first full-size run took the RTL through synthesis, the floorplan and placement with scan. Placed timing at SS
showed crossings timed as ordinary clock paths, although every one of them has a bound in the constraints:

.. code-block:: text

   fclk -580.81  u_measurement_fifo.storage[6][249]  ->  u_filter.u_sequencer.pc[2]
   pclk -348.73  u_vision_bridge.held_addr[6]        ->  u_vision.u_regs.reg_rdata[7]
   rclk -438.87  u_filter_bridge.dest_rdata[4]       ->  u_filter_bridge.source_rdata[4]

The constraints were read before the scan swap, which replaces each flop by a new scan-flop instance of the same
name, so the exceptions on the FIFO words and the bridge registers went with the old instances. Placement repair
replaces cells too. The placement stage now reads the constraints after the swap, again before repair and again
before the timing report. The bridge bounds were also split into one command per register group, since the layout
tool read the two patterns of one string as a single name.

========================  =========  =========
Figure                    place_01   place_02
========================  =========  =========
Setup WNS at SS (ns)      -0.670     -0.805
Setup TNS at SS (ns)      -311.7     -168.0
Worst crossing (ns)       -0.581     met
========================  =========  =========

The WNS of place_02 is the FMA path of record place_02, which place_01 also had behind the false crossings. Clocks are
ideal at this stage, and nothing was routed.

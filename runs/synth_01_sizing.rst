synth_01: first whole synthesis and the LANES decision
=====================================================

The whole block was synthesized at SS (LVT, RVT and SLVT libraries, registers kept by name, SRAMs as black boxes) with
the synthesis script of the flow, once with LANES = 4 and once with LANES = 6, from the RTL of commit 51adb2e onwards
(vision core after its area pass, filter core with host commands). The plan sets LANES, within 4 to 8, to come
nearest 52,000 instances, and corrects the planned size if the count is still far off.

==========  ========  ==========  ====================
LANES       Cells     Registers   Cell and macro area
==========  ========  ==========  ====================
4           97,044    24,394      31,557 um2
6           110,061   30,684      34,014 um2
==========  ========  ==========  ====================

Both are far over 52,000, so LANES is set to 4, the allowed value nearest the plan, and the planned size is corrected
to about 97,000 cells at synthesis. Nothing was padded or cut.

The unit syntheses show where the plan's estimates were low (cells at SS, each unit synthesized alone):

========================================  ===========  ==============
Unit                                      Plan         Synthesized
========================================  ===========  ==============
patch scheduler                           5,000        24,042 (LANES 4)
sums unit with completion queues          4,000        10,670 (LANES 4)
matcher lane, each                        2,500        2,674
template capture, each                    1,000        2,100
template store                            1,500        2,780
pixel input                               1,500        1,760
FMA lane, each                            4,000        4,432 to 4,585
reciprocal                                2,000        4,375
filter sequencer, tables, datapath        4,000        15,805
filter registers (configuration, read-back) (in 2,000)  3,040
========================================  ===========  ==============

Every flop of ASAP7 has an inverted output only, so a register adds an inverter on most paths. The scheduler keeps
30 bits of header and next-row column per slot (3,840 flops) with a clock gate per slot, and the completion queues at
their specified depth hold 89-bit entries. The filter's datapath holds a 32-entry FP32 register file.

Synthesis's own pre-layout estimate put the worst slack at -710 ps (LANES 4), on the FMA lane's add stage with wires
estimated by fan-out alone; placed timing decides (see the place records).

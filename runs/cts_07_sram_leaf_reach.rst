cts_07 and eco_04: SRAM leaves within reach, 40 sinks a leaf, and the layout of the disabled-camera mend
==========================================================================================================

Whole run signoff_18 failed the clock slew at TT: 60.387 ps at ``u_command_fifo.u_write_control.acknowledge`` and
60.02 ps at one covariance store register, both on the ``fclk`` leaf ``clknet_leaf_35__030367_``. The clock stage
had hung covariance SRAM ``g_bank[4]`` on that leaf, because each leaf takes one SRAM at most and the nearer leaves
were taken. Its driver stood 57.0 um from the SRAM, so the leaf net ran from y = 30 to y = 130 um, 107.7 um of wire,
mostly on M7 and M6. The flow's timing of eco_03's final SPEF at TT read 60.50 ps on that pin (73.4 ps at SS,
54.9 ps at FF), within 0.2% of sign-off. No ECO repair, hold buffer or root delay buffer was on those nets.

Two changes to the flow:

- An SRAM whose nearest free leaf lies more than 20 um away gets a BUFx16f leaf buffer of its own beside its clock
  pin, fed from the net that feeds its nearest leaf. On eco_03, 16 of the 21 SRAMs had a free leaf within 18 um.
- The finishing stage reads the final SPEF at TT and fails when a register clock pin's slew is over 58 ps
  (``make finish``, ``build/lobelia_vio/final_clock_slew.rpt``). On eco_03's final database it read 60.5 ps at 2 of
  28,382 pins and failed, as it should.

These two changes were first built from eco_03's placement in a scratch build at ``THREADS=4``. The worst register
clock pin read 56.3 ps at TT (``u_vision.u_template_store.bank_out[3][5]``, a lone register on bank 2's leaf), and
the covariance leaf's worst pin read 45.7 ps. Final setup was +38.3 ps at SS and hold +20.9 ps at FF.

The mended RTL (the capture engine's check of the enable bit and the ROM's three-round wait) changed synthesis and
so the placement. On that placement the tree builder chose about 25 sinks a leaf on ``pclk``, against 37 to 42 on
every earlier placement. The ``pclk`` tree grew one level deeper and 45 ps later, and the project's insertion check
then read 381 ps on sign-off's extraction against the window of 325 to 375 ps. The clock stage was run alone on that
placement with three settings (``THREADS=4`` each, placement estimates):

.. list-table::
   :header-rows: 1

   * - clock stage on the new placement
     - as before
     - 45 ps slew aim
     - 40 ps slew aim
     - 40 sinks a leaf
   * - ``pclk`` leaves, depth
     - 998, 12 to 15
     - 979, up to 15
     - not read
     - 936 (303 of 40 sinks), up to 14
   * - ``pclk`` tree latency and skew
     - 372 to 474 ps, 102.2 ps
     - 354 to 413 ps, 59.2 ps
     - 336 to 434 ps, 97.5 ps
     - 341 to 415 ps, 74.3 ps
   * - insertion at SS after the root delay buffers, ``pclk`` / ``fclk``
     - 389.9 / 360.3 ps
     - 369.7 / 371.8 ps
     - 370.4 / 355.0 ps
     - 373.5 / 353.2 ps
   * - setup SS / hold FF after the stage's repair
     - not read
     - +16.5 / +12.5 ps
     - +25.4 / +10.3 ps
     - +12.3 / +12.1 ps

The flow now fixes 40 sinks a leaf. The 45 ps aim gave less skew, but it softens every leaf edge, and clock slew at
TT is the check that this layout mends.

eco_04 is the whole flow on the committed files of commit fc068e6, ``make finish THREADS=8``, in 17 minutes from
placement onwards. Its final DEF has md5 f78a56c36e30e0d8324275e13e88a8a7 and its GDS
47889d6a9a828874d94d71f5a8101203.

==============================================  ===============  ===============
Flow figure                                     eco_03           eco_04
==============================================  ===============  ===============
Setup, func, SS (finishing stage)               +17.8 ps         +17.8 ps
Hold, func, FF (finishing stage)                +20.8 ps         +21.1 ps
Setup / hold, capture (ECO session)             +17.5 / +20.8    +15.7 / +20.5
Hold, shift, FF (ECO session)                   +15.2 ps         +16.7 ps
Worst register clock pin slew, TT               60.5 ps          46.0 ps
Hold buffers of the shift session               5,512            5,784
Router markers (at the die's notch)             40               40
==============================================  ===============  ===============

The worst clock pin of eco_04 is ``u_vision.u_template_store.bank_out[2][93]``. Shift setup reads -4.19 ns on the
``scan_en`` bound alone, as in signoff_18. The global route ends with no overflow.

views_08 built the hand-off views of eco_04 (``make views views-check views-check-bad THREADS=4``). The views' own
check passed in all nine mode and corner pairs, the tightest setup +19.6 ps at SS in func and capture and the
tightest hold +25.3 ps at FF in shift, and it failed on the view without the ``pixel`` arcs, as it should.

.. code-block:: text

   CHECK views_func_SS PASS worst setup margin +19.6 ps, worst hold margin +88.5 ps
   CHECK views_shift_FF PASS worst setup margin +4903.3 ps, worst hold margin +25.3 ps
   CHECK views_func_SS FAIL pixel: 2 arcs missing

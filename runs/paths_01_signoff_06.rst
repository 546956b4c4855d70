paths_01: worst paths and margins of the signoff_06 layout
==========================================================

The worst-paths report (``make paths``, ``flow/checks/worst_paths.tcl``) was run on the layout that whole run
signoff_06 judged, that is the final DEF of commit a66958b (the file whose sum sign-off recorded) with the parasitics
that sign-off extracted from it. The constraints and the block settings are unchanged since that commit. We ran it
from copies of those files in the clone's build folder:

.. code-block:: text

   make paths -j2 CHECKS_FINAL_DB=build/so08/lobelia_vio/final.def \
     CHECKS_SPEF_SS=build/so08/signoff/parasitics/SS.spef CHECKS_SPEF_FF=build/so08/signoff/parasitics/FF.spef

The four sessions (setup at SS in func, hold at FF in func, shift and capture) took 1 min 15 s in all with two at a
time, about 35 s each, and at most 1.5 GB each. Sign-off's SS and FF parasitics are the same file byte for byte,
since the kit has one set of extraction rules, so the corners differ only by their Liberty.

Against sign-off
----------------

Every worst slack was held against the timing reports of signoff_06 (``timing/MODE/CORNER`` in its folder).

=====================================  ============  ==============
Worst slack (ps)                       this report   sign-off
=====================================  ============  ==============
Setup, ``pclk``, func, SS              +57.9         +58.0
Setup, ``fclk``, func, SS              +22.4         +20.4
Setup, ``rclk``, func, SS              +4871.9       +4880.5
Setup, crossing bounds, func, SS       +408.6        +408.3
Hold, func, FF                         +18.6         +18.6
Hold, shift, FF                        +15.1         +15.1
Hold, capture, FF                      +13.6         +13.2
=====================================  ============  ==============

Paths between registers agree to 0.1 ps and list the same start and end points, but for the fifth hold end in func,
where two ends tie at 20.2 to 20.3 ps and each timer puts another one fifth. Port paths differ by a few ps. The
port budgets count from the register whose clock arrival is nearest the mean, and each session picks that register
itself. For ``ring_out_data[15]`` in shift this session took ``u_vision.u_scheduler.candidate_column[2]`` and
sign-off's ``u_vision.u_sums.g_macro[1].u_queue.input_data[83]``. So the ``fclk`` figure here is 2.0 ps better than
sign-off's, and the three ``ring_out_data`` output holds in shift (15.9 to 17.2 ps) do not appear among sign-off's
worst five, which end at 18.0 ps. Sign-off's figures are the ones that count.

What limits the paths
---------------------

The five worst ``pclk`` paths are in the vision core's arithmetic: lane 0's square of the residual
(``b_square_residual`` to ``p_rr_high``), the capture engines' gradient moment products (``grad_x`` or ``grad_y`` to
``product_xy``) and one capture write into a template gradient bank (``tw_valid`` to ``wd_in`` of ``u_gy``). They are
logic depth, 18 to 29 cells with 790 to 848 ps of cell delay, and the wires add only 2 to 24 ps. Note that the split
counts a wire's capacitance in the delay of the cell that drives it, so the wire share is the RC delay of the wires
alone. The clock costs little. On the worst path the launch arrives at 366.8 ps and the capture at 313.6 ps, and
the timer takes back 44.2 ps of that gap as pessimism on the common part of the tree, so the net clock cost is 9.0 ps.
What stands out is the launching flop's clock-to-output of 124.6 ps, where the other paths show 82 to 93 ps (all with
the 5% derate). If this path needs room, the first thing to try is a stronger flop for ``b_square_residual[3]`` or a
buffer on its fanout, and then SLVT cells on the product cones, since the SLVT share is 12.1% against the limit of
35%. Both are ECO changes, and the RTL stays as it is.

The two worst ``fclk`` paths run from the ``pose_ready`` pin through 7 cells to the enables of the pose
transmitter's clock gates (``u_output_gate`` and ``u_skid_gate``). The input budget of 555 ps counts from the
reference register's clock arrival (371 ps late at SS), but the gate checks its enable at its own clock pin, which
the tree reaches at 250 ps, and its setup is 46 ps. The gate's place high in the tree, not the wire, costs these
paths about 120 ps. The ways to gain here are a shorter enable cone at the left edge or a later clock at the two
gates, within the 80 ps skew limit. The next three ``fclk`` paths are the reciprocal's partial products
(``estimate_1_3`` to ``partial_low_4``), 31 to 35 cells and 950 ps, with 82 ps to spare.

The worst hold ends sit between 13.6 and 20.2 ps in every mode. In func they are synchronizer links, each stage's
output straight into the next stage with 43 to 45 ps of data, and one scheduler register into a template SRAM's
address. Their capture clock comes 17 to 33 ps after the launch once the derates are applied. In shift they are scan
links (into the first FMA's tag pipeline and the pixel input's early decode) and the ring outputs on ``sclk``. In
capture they are the ring inputs on ``sclk``, whose minimum input delay is 0 and whose data reaches the ring node's
flops in 55 ps. The ECO stage's hold repair aims at 15 ps on the flow's own extraction, and its capture session
ended at +16.3 ps there (``eco_capture.log`` of the build), so it had no reason to add more. Sign-off's extraction
reads the worst capture hold at 13.6 ps here and 13.2 ps in sign-off, so the aim kept about 3 ps in hand for the
difference between the two, and that was enough.

Margins against the specification
---------------------------------

The uncertainties in effect are the same in all three modes and equal the specification's (Clocks and test): setup
30 ps on ``pclk``, 33 ps on ``fclk``, 300 ps on ``rclk`` and ``sclk``, and 8 ps hold on every clock. The derates are
its 5% early and late, with 10% on the four SRAM cells. The flow's repair margins (10 ps of setup and 15 ps of hold in
the ECO stage, 10 ps of hold in the repair after the tree) are not figures of the specification. They apply only
inside the repair, on top of the uncertainty, so no margin in effect differs from the specification's.

The figures that the specification's stage budget for ``pclk`` (Budgets, Stage budgets) assumes do differ on the
worst path, although the path still has 57.9 ps to spare. Below, the path's 851.1 ps of data delay is split into its
nominal parts and the 5% derate, as the budget splits it.

=================================  ===============  ====================
Item (ps)                          stage budget     worst ``pclk`` path
=================================  ===============  ====================
Uncertainty                        30               30
Clock branches, skew and OCV       about 35         9.0
Clock-to-output                    85               118.7
Setup                              25               38.0
OCV on the data                    about 40         40.5
Logic and wire                     about 770        691.9
Slack                                               57.9
=================================  ===============  ====================

The flop is slower and its setup longer than the budget assumed, and the clock branches cost far less, because the
timer takes back 44.2 ps of common-path pessimism.

Failure on bad inputs
---------------------

``make paths-bad`` runs the setup session on a SPEF that does not exist and passes only when the session fails and
names the file:

.. code-block:: text

   REPORT worst_paths_setup_func_ss FAIL (exit 1) CHECK worst_paths_setup_func_ss FAIL cannot run: CHECK_SPEF names
   build/checks/paths/missing.spef, which cannot be read, see build/checks/paths/bad/setup-func-ss.log
   make[1]: *** [tools/checks.mk:355: paths-setup-func-ss] Error 1
   bad case caught: the report fails on a missing SPEF

With ``CHECK_CLOCKS="pclk nosuch"`` in the environment, the same session ended with exit 1 and ``no setup path of
nosuch``. A group name that the timer does not know makes it return the paths of every group, so the script keeps
only the paths of the group that it asked for.

Not run or not covered
----------------------

``make signoff`` was not run with the report in it, since a whole sign-off takes six hours. The report itself ran
through the same targets with the same arguments that the recipe passes. The report gives setup at SS in func and hold
at FF only, so TT, setup at FF, hold at SS and setup in shift and capture are left to sign-off's reports (signoff_06
gives shift setup +328 ps at SS, and capture setup equal to func). It lists five paths of each clock with one path to
an end point, so paths of ``rclk`` and ``sclk`` appear only as the worst slack of their group. The netlist is the one
held in the final DEF, which is the routed netlist that ``final.v`` is written from.

Report
------

``build/checks/paths.rpt`` of this run:

.. code-block:: text

   Setup paths, func at SS

   Layout build/so08/lobelia_vio/final.def, parasitics build/so08/signoff/parasitics/SS.spef,
   constraints constraints/func.sdc

   Clock uncertainty in func (ps)
     clock       setup     hold
     fclk           33        8
     pclk           30        8
     rclk          300        8
     sclk          300        8

   Timing derates in func
     applies to                                early   late
     every cell and net                         0.95   1.05
     cell delay of fakeram7_128x64              0.90   1.10
     cell delay of fakeram7_64x256              0.90   1.10
     cell delay of fakeram_256x128              0.90   1.10
     cell delay of fakeram_256x64               0.90   1.10

   Worst setup paths of pclk (ps)
     #     slack  kind              data    cell    wire  cell%  wire%  clk-q  setup  launch capture   crpr
     1     +57.9  logic            851.1   848.4     2.7   100%     0%  124.6   38.0   366.8   313.6   44.2
          from u_vision.g_lane[0].u_lane.b_square_residual[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          to   u_vision.g_lane[0].u_lane.p_rr_high[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), 18 cells
     2     +58.7  logic            837.8   827.4    10.4    99%     1%   82.5   38.3   366.6   321.5   23.8
          from u_vision.g_capture[0].u_capture.u_window.grad_x[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          to   u_vision.g_capture[0].u_capture.u_moments.product_xy[15]$_DFF_P_/D (SDFHx2_ASAP7_75t_R), 20 cells
     3     +61.1  logic            838.4   827.9    10.4    99%     1%   82.5   35.3   366.6   321.5   23.8
          from u_vision.g_capture[0].u_capture.u_window.grad_x[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          to   u_vision.g_capture[0].u_capture.u_moments.product_xy[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), 20 cells
     4     +72.3  logic to SRAM    814.3   790.5    23.9    97%     3%   92.9   50.0   371.6   328.6   23.8
          from u_vision.g_capture[0].u_capture.tw_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
          to   u_vision.u_template_store.g_bank[1].u_gy.u_macro/wd_in[11] (fakeram_256x64), 29 cells
     5     +73.6  logic            830.6   828.2     2.3   100%     0%   83.6   34.4   362.2   321.0   23.8
          from u_vision.g_capture[1].u_capture.u_window.grad_y[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          to   u_vision.g_capture[1].u_capture.u_moments.product_xy[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), 18 cells

   Worst setup paths of fclk (ps)
     #     slack  kind              data    cell    wire  cell%  wire%  clk-q  setup  launch capture   crpr
     1     +22.4  port to logic    333.3   318.2    15.1    95%     5%      -   46.3       -   250.3    0.0
          from pose_ready (port)
          to   u_filter.u_pose_transmitter.u_output_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL), 7 cells
     2     +44.4  port to logic    318.8   304.0    14.9    95%     5%      -   38.9       -   250.3    0.0
          from pose_ready (port)
          to   u_filter.u_pose_transmitter.u_skid_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL), 7 cells
     3     +82.3  logic            952.1   947.9     4.1   100%     0%   98.6   38.0   372.5   319.6   47.3
          from u_filter.u_datapath.u_recip.estimate_1_3[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          to   u_filter.u_datapath.u_recip.partial_low_4[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), 32 cells
     4     +84.4  logic            952.4   947.7     4.7   100%     0%   98.6   35.6   372.5   319.6   47.3
          from u_filter.u_datapath.u_recip.estimate_1_3[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          to   u_filter.u_datapath.u_recip.partial_low_4[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), 35 cells
     5     +85.9  logic            950.5   946.4     4.1   100%     0%   98.6   35.9   372.5   319.4   47.3
          from u_filter.u_datapath.u_recip.estimate_1_3[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          to   u_filter.u_datapath.u_recip.partial_low_4[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), 31 cells

   Worst setup slack of the other path groups (ps)
     asynchronous     +663.1  recovery, u_fclk_reset.stage[2]$_DFF_PN0_/RESETN
     path delay       +408.6  setup, u_vision_bridge.u_sync_request.stage[0]$_SDFF_PP0_/D
     rclk            +4871.9  output setup, ring_out_data[4]

   Flow setup margin: 10 ps in the ECO stage's repair

   Hold paths, func at FF

   Layout build/so08/lobelia_vio/final.def, parasitics build/so08/signoff/parasitics/FF.spef,
   constraints constraints/func.sdc

   Clock uncertainty in func (ps)
     clock       setup     hold
     fclk           33        8
     pclk           30        8
     rclk          300        8
     sclk          300        8

   Timing derates in func
     applies to                                early   late
     every cell and net                         0.95   1.05
     cell delay of fakeram7_128x64              0.90   1.10
     cell delay of fakeram7_64x256              0.90   1.10
     cell delay of fakeram_256x128              0.90   1.10
     cell delay of fakeram_256x64               0.90   1.10

   Worst hold end points (ps)
     #     slack  check        from   to        data  launch capture
     1     +18.6  hold         pclk   pclk      43.1   196.6   227.7
          end   u_command_fifo.g_write_pointer_sync[3].u_sync.stage[1]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)
          start u_command_fifo.g_write_pointer_sync[3].u_sync.stage[0]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_R)
     2     +19.4  hold         rclk   rclk      45.3    90.7   107.2
          end   u_filter_bridge.u_sync_acknowledge.stage[1]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_R)
          start u_filter_bridge.u_sync_acknowledge.stage[0]$_SDFF_PP1_/QN (DFFHQNx2_ASAP7_75t_R)
     3     +19.9  hold         pclk   pclk      42.9   197.3   227.3
          end   u_command_fifo.u_sync_write_request.stage[1]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
          start u_command_fifo.u_sync_write_request.stage[0]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
     4     +20.1  hold         fclk   fclk      43.8   191.5   221.3
          end   u_command_fifo.g_read_pointer_sync[0].u_sync.stage[2]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)
          start u_command_fifo.g_read_pointer_sync[0].u_sync.stage[1]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_R)
     5     +20.2  hold         pclk   pclk      81.3   196.9   230.2
          end   u_vision.u_template_store.g_bank[0].u_intensity_gx.u_macro/addr_in[3] (fakeram_256x128)
          start u_vision.u_scheduler.fetch_slot[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

   Flow hold margins: 10 ps in the repair after the tree, 15 ps in the ECO stage's repair

   Hold paths, shift at FF

   Layout build/so08/lobelia_vio/final.def, parasitics build/so08/signoff/parasitics/FF.spef,
   constraints constraints/shift.sdc

   Clock uncertainty in shift (ps)
     clock       setup     hold
     fclk           33        8
     pclk           30        8
     rclk          300        8
     sclk          300        8

   Timing derates in shift
     applies to                                early   late
     every cell and net                         0.95   1.05
     cell delay of fakeram7_128x64              0.90   1.10
     cell delay of fakeram7_64x256              0.90   1.10
     cell delay of fakeram_256x128              0.90   1.10
     cell delay of fakeram_256x64               0.90   1.10

   Worst hold end points (ps)
     #     slack  check        from   to        data  launch capture
     1     +15.1  hold         sclk   sclk      64.4   256.5   313.4
          end   u_filter.u_datapath.u_fma0.tag_4[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
          start u_filter.u_datapath.u_to_int.out_tag[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     2     +15.9  output hold  sclk   sclk      72.4   227.9   284.0
          end   ring_out_data[15] (port)
          start u_ring_node.ring_out_data[15]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     3     +16.9  output hold  sclk   sclk      73.1   228.1   284.0
          end   ring_out_data[13] (port)
          start u_ring_node.ring_out_data[13]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     4     +17.2  output hold  sclk   sclk      73.6   227.9   284.0
          end   ring_out_data[12] (port)
          start u_ring_node.ring_out_data[12]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     5     +17.8  hold         sclk   sclk      36.3   244.7   280.1
          end   u_vision.u_pixel_input.u_early.row[3][1]$_SDFFE_PP1P_/SI (SDFHx1_ASAP7_75t_R)
          start u_vision.u_pixel_input.delay_word[2][8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

   Flow hold margins: 10 ps in the repair after the tree, 15 ps in the ECO stage's repair

   Hold paths, capture at FF

   Layout build/so08/lobelia_vio/final.def, parasitics build/so08/signoff/parasitics/FF.spef,
   constraints constraints/capture.sdc

   Clock uncertainty in capture (ps)
     clock       setup     hold
     fclk           33        8
     pclk           30        8
     rclk          300        8
     sclk          300        8

   Timing derates in capture
     applies to                                early   late
     every cell and net                         0.95   1.05
     cell delay of fakeram7_128x64              0.90   1.10
     cell delay of fakeram7_64x256              0.90   1.10
     cell delay of fakeram_256x128              0.90   1.10
     cell delay of fakeram_256x64               0.90   1.10

   Worst hold end points (ps)
     #     slack  check        from   to        data  launch capture
     1     +13.6  hold         sclk   sclk      55.3       -   261.1
          end   u_ring_node.in_data[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
          start ring_in_data[2] (port)
     2     +13.6  hold         sclk   sclk      54.2       -   260.2
          end   u_ring_node.in_data[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
          start ring_in_data[1] (port)
     3     +14.6  hold         sclk   sclk      59.2       -   261.1
          end   u_ring_node.in_data[11]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
          start ring_in_data[11] (port)
     4     +14.9  hold         sclk   sclk      55.6       -   260.3
          end   u_ring_node.in_data[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
          start ring_in_data[8] (port)
     5     +15.6  hold         sclk   sclk      56.0       -   260.1
          end   u_ring_node.in_data[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
          start ring_in_data[9] (port)

   Flow hold margins: 10 ps in the repair after the tree, 15 ps in the ECO stage's repair


# Lobelia-VIO block settings, by stage of the flow

set design_top lobelia_vio
set design_sdc constraints/func.sdc

# Floorplan: the L-shaped outline fixed at RTL freeze, the notch taken by the aggregator at the upper right
# The box and notch were derived once, from the freeze synthesis at the starting utilization (specification, Area
# and outline), and no longer follow the synthesized area.
set die_size {284.04 284.04}
set notch_size {113.40 127.44}
set die_margin 1.08
set core_utilization 0.53
set region_filter_share 0.31

# Macros by use, found by instance name and master
set macro_covariance {*cov* fakeram_256x64}
set macro_pose_history {*pose* fakeram_256x64}
set macro_state {* fakeram7_128x64}
set macro_template_intensity {* fakeram_256x128}
set macro_template_gradient {*u_gy* fakeram_256x64}
set macro_slots {* fakeram7_64x256}
# The registers of each template bank, by column number, held in the channel that the column's pins face
set template_bank_registers {u_vision.u_template_store.bank_out\\\[%d\\\]*}
set template_bank_macros {u_vision.u_template_store.g_bank\\\[%d\\\]*}

# Room around macros: the channel in front of the pins takes the bank registers and five hold buffers an input
set macro_pin_channel 10.0
set macro_halo 2.0
set covariance_channel 24.0
# A routing gap between the two SRAMs of each template column, for the wires that cross the column
set template_gap 6.48

# Pins by edge, and their layers
set pins_left {fclk frst_n imu_valid imu_data[*] imu_ready pose_valid pose_data[*] pose_ready}
set pins_notch {pclk prst_n pix_valid pix_data[*] pix_cam[*] pix_sol pix_eol pix_sof pix_eof pix_ts}
set pins_bottom {rclk rrst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] sclk scan_en scan_in[*] scan_out[*] test_mode test_domain[*]}
set layers_left {M4 M6}
set layers_bottom {M5 M7}

# Power grid: M1 and M2 rails, M5 and M6 straps, an M8 and M9 mesh fed at bump points 40 um apart
set grid_rail_feed_pitch 5.4
set grid_strap_pitch 10.8
set grid_mesh_pitch 40.0
set grid_mesh_width 2.0

# Taps and routing
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# Scan: chains, cells and the flops that stay out of them
set scan_chains 16
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_output_gate AND2x2_ASAP7_75t_L
# The controllers' own flops run on the functional clocks, which are stopped in shift, and synchronizer stages
# stay out so that no chain starts or ends on one.
set scan_excluded {*_occ.* *u_sync*.stage*}

# Placement
set place_density 0.62

# Port buffers, as sign-off asks at every port that switches
set port_buffer_cell BUFx4_ASAP7_75t_L

# Ports that the functional constraints hold at constants (test_mode in every mode, scan_en in func and capture).
# Timing gives the nets of their cones no slew, so every electrical repair lets them go.
set constant_ports {test_mode scan_en}

# Clock trees: LVT buffers, each fast domain rooted at its controller beside the clock pin
set clock_controllers {u_pclk_occ pclk left u_fclk_occ fclk right}
set controller_inset 4.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The driver of each leaf that also clocks an SRAM: up to 25 fF of SRAM clock pin beside some 7 fF of registers
set clock_macro_leaf_buffer BUFx16f_ASAP7_75t_L
# Farthest leaf driver that an SRAM clock pin is hung on. Layout eco_03 found a free leaf within 18 um for 16 of its
# 21 SRAMs, and 22 to 57 um away for the other five.
set clock_macro_leaf_reach 20
set clock_wire_layer M5
# The tree builder is held to 60 ps of skew, which leaves 20 ps of the specification's 80 for routing, and to sharp
# edges, which gave the shortest insertion here.
set clock_skew_budget 60
set clock_slew_budget 35
# Sinks per leaf, fixed at what the builder chose itself on earlier placements (37 to 42). Left to choose on the
# placement of layout eco_04 it took about 25, which gave pclk 998 leaves, one level more, 45 ps more insertion and
# 102 ps of skew in the tree (run cts_07).
set clock_leaf_sinks 40
# The specification's 350 ps mean at SS is aimed 13 ps higher here, by which these estimates ran ahead of sign-off's
# extraction (run cts_02).
set insertion_corner SS
set insertion_aim 363
set root_delay_cell BUFx4_ASAP7_75t_L

# Repair after the tree: setup at SS, hold at FF with margin for routing
set timing_corners {SS FF}
set hold_margin 10
set shift_sdc constraints/shift.sdc

# Routing: the detailed route is stopped after two hours with its violations left, so that a run always ends
set route_time_limit 7200
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Finishing check: every register clock pin at TT below the specification's 60 ps, less 2 ps. The flow's extraction
# read the worst pin of layout eco_03 0.2% above sign-off's (60.50 against 60.39 ps).
set clock_pin_slew_corner TT
set clock_pin_slew_limit 58

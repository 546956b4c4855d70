# Lobelia-VIO floorplan: L outline, macros by data flow, pins by edge, taps and power grid

# Outline
lassign $die_size width height
set notch_x [expr {round(($width - [lindex $notch_size 0]) * 1000) / 1000.0}]
set notch_y [expr {round(($height - [lindex $notch_size 1]) * 1000) / 1000.0}]
lassign [netlist_areas] cell_area macro_area
set core_l_area [expr {($width - 2 * $die_margin) * ($height - 2 * $die_margin) - [lindex $notch_size 0] * [lindex $notch_size 1]}]
puts "floorplan: box [format %.2f $width] x [format %.2f $height] um, notch from ([format %.2f $notch_x], [format %.2f $notch_y]), core [format %.0f $core_l_area] um2"
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, starting utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]% (aim [format %.0f [expr {100 * $core_utilization}]]%)"

set m $die_margin
initialize_floorplan \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
                [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The aggregator's notch lies outside the die. Routing blockages over it keep the global router's grid out too,
# set in by half a micron so that the pins on its edges keep their spacing.
block_routing [expr {$notch_x + 0.54}] [expr {$notch_y + 0.54}] $width $height

# Region F: covariance banks
# Two stacks of four face each other across one channel, which takes the bank registers and both FMA lanes.
# The left strip keeps the IMU and pose pin registers next to their pins.
set filter_x [expr {$width * $region_filter_share}]
set pin_strip 15.12
set covariance [find_macros {*}$macro_covariance]
set bank_height 42.0
set top_row_height 43.2
set stack_height [expr {4 * ($bank_height + 1.08)}]
set spare [expr {$height - 2 * $m - $stack_height - $top_row_height - 2 * $macro_halo}]
set stack_y [expr {$m + [round_up [expr {min(0.1 * $height, $spare / 2.0)}] 1.08]}]
set stack_west_x [expr {$m + $pin_strip}]
set stack_east_x [expr {$stack_west_x + 16.72 + $covariance_channel}]
set top_y [place_column [lrange $covariance 0 3] $stack_west_x $stack_y MY 1.08]
place_column [lrange $covariance 4 7] $stack_east_x $stack_y R0 1.08
if {$stack_east_x + 16.72 > $filter_x} {
  puts "floorplan: covariance stacks reach x [expr {$stack_east_x + 16.72}], past region F at $filter_x"
}

# Region F: state stores and pose history above the stacks, near the pose port. The pose history's pins face west,
# into the pin strip, where the placer puts its logic beside the pose pins; facing east, 103 of the 149 cells on its
# pins' nets lay beyond the macro (placement of build ck01).
place_column [find_macros {*}$macro_pose_history] $stack_west_x $top_y R0 1.08
place_column [find_macros {*}$macro_state] $stack_east_x $top_y R0 1.08

# Region V: template banks
# Four columns stand on the bottom edge, 256x128 above 256x64, pins west into the channel that holds the bank
# registers. The last column is flush with the core's right edge, so no short rows are left there. The first column
# faces east, into the channel it shares with the second: facing west, the placer still put its registers there,
# 343 of the 404 cells on its pins' nets beyond the macro (placement of build ck01).
set intensity [find_macros {*}$macro_template_intensity]
set gradient [find_macros {*}$macro_template_gradient]
set slot_width [expr {($width - $m - $filter_x) / 4.0}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$filter_x + ($column + 1) * $slot_width - 16.72}]
  if {$column == 3} {
    set x [expr {$width - $m - 16.72}]
  }
  set top [place_column [list [lindex $gradient $column] [lindex $intensity $column]] $x $m [expr {$column == 0 ? "MY" : "R0"}] $template_gap]
  lappend column_x $x
  set gap_y [expr {$m + [microns [[[lindex $gradient $column] getMaster] getHeight]]}]
  set gap [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x] [to_dbu $gap_y] [to_dbu [expr {$x + 16.72}]] \
    [to_dbu [expr {$gap_y + $template_gap}]]]
  $gap setSoft
  if {$x + 16.72 > $notch_x && $top > $notch_y - $m} {
    puts "floorplan: template column $column reaches y $top, into the notch at $notch_y"
  }
}

# Placement regions in region V
# Each bank's registers stay in the channel that its pins face, so that the bank's own nets never cross another
# column (run place_09).
set template_top [expr {$top - $template_gap}]
set bank_0 [format $template_bank_registers 0]
set bank_1 [format $template_bank_registers 1]
hold_in_region template_banks_0_1 [list [expr {[lindex $column_x 0] + 16.72 + $macro_halo}] $m \
  [expr {[lindex $column_x 1] - $macro_halo}] $template_top] [list $bank_0 $bank_1]
for {set column 2} {$column < 4} {incr column} {
  hold_in_region template_bank_$column [list [expr {[lindex $column_x [expr {$column - 1}]] + 16.72 + $macro_halo}] $m \
    [expr {[lindex $column_x $column] - $macro_halo}] $template_top] [list [format $template_bank_registers $column]]
}

# Region V: prediction and sums memories at the inner corner, pins west towards the scheduler
set slots [find_macros {*}$macro_slots]
place_column $slots [expr {$notch_x - $pin_strip - 33.25}] [expr {$notch_y + $macro_halo}] R0 2.16

# Every macro must have found its place by the queries above
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] matches no placement query"
  }
}

# Pins
# Left edge: IMU below the fclk pin, pose above it. Bottom edge: ring, clocks and test, under region F.
set left [ports_in_order {imu_valid imu_data[*] imu_ready fclk frst_n pose_ready pose_valid pose_data[*]}]
place_pins_along $left 0 $m 0 [expr {$height - $m}] $layers_left right
set bottom [ports_in_order {ring_in_valid ring_in_data[*] rclk rrst_n ring_out_valid ring_out_data[*] sclk scan_en scan_in[*] scan_out[*] test_mode test_domain[*]}]
place_pins_along $bottom $m 0 [expr {$filter_x - $m}] 0 $layers_bottom up

# Notch edges: pclk and its reset at the inner corner on the upright edge, pixels along the lower edge
place_pins_along {prst_n pclk} $notch_x [expr {$notch_y + 1.08}] $notch_x [expr {$notch_y + 6.48}] $layers_left left
set pixels [ports_in_order {pix_valid pix_data[*] pix_cam[*] pix_sol pix_eol pix_sof pix_eof pix_ts}]
place_pins_along $pixels [expr {$notch_x + 1.08}] $notch_y [expr {$notch_x + 25.92}] $notch_y $layers_bottom down

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
# Rails on M1 and M2, straps on M5 and M6, where the M5 straps also cross the macros' M4 supply pins, and a mesh
# on M8 and M9. M6 and M8 both run horizontally and never cross, so stacked vias join every M5 strap to every M8
# line that it crosses. The M8 lines lie halfway between the M6 straps, where the stacks' M6 landings keep clear
# of them, and the stacks are held to four rows of cuts so that the landings take few M6 tracks. The M5 straps
# come at half the M6 pitch, since the rails and the stacks carry most of the drop at the SRAMs. M8 and M9 lines
# are at the kit's widest, 2 um, and M9 comes at half the bump pitch, so that every bump lands on a line of its net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M9 lines are centred on the core.
set mesh_line_pitch [expr {$grid_mesh_pitch / 2.0}]
set mesh_lines [expr {int((($width - 2 * $m) - $grid_mesh_width) / ($mesh_line_pitch / 2.0)) + 1}]
set mesh_offset [expr {(($width - 2 * $m) - ($mesh_lines - 1) * $mesh_line_pitch / 2.0) / 2.0}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.216 -spacing 0.072 -pitch $grid_rail_feed_pitch -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_strap_pitch -offset 0.5
add_pdn_stripe -layer M8 -width $grid_mesh_width -spacing 1.0 -pitch $grid_strap_pitch \
  -offset [expr {0.5 + $grid_strap_pitch / 2.0}]
add_pdn_stripe -layer M9 -width $grid_mesh_width -pitch $mesh_line_pitch -offset $mesh_offset
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# Cut pitches of 78 nm and 114 nm keep the via arrays within the kit's cut spacing, and give landings whose widths
# are no even multiple of the layer's minimum width.
add_pdn_connect -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# The vias onto the SRAMs' M4 supply pins are rows of the kit's VIA45. The SRAMs have no layout, so each landing
# stands alone, and the wide power via's landing would take the pin's 96 nm height, an even multiple of M4's
# minimum width (M4.W.3).
define_pdn_grid -name macros -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1 -dont_use_vias {M5_M4widePWR.*}
pdngen

# A strap that straddles a macro's side would put its via within 28 nm of a signal wire into the next pin (M4.S.2).
remove_macro_edge_vias 0.3

# Port drivers, loads and budgets, in ps and fF. Sourced after the clocks and the case analysis.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Pixel port, adjacent aggregator
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_cam[*] pix_sol pix_eol pix_sof pix_eof pix_ts}]
if {$sdc_mode eq "shift"} {
  set pixel_clock sclk
  set pixel_budget 4500
} else {
  set pixel_clock pclk
  set pixel_budget 395
}
set pixel_reference [at_mean_arrival $pixel_clock]
set_input_delay {*}$pixel_reference -max $pixel_budget $pixel_inputs
set_input_delay {*}$pixel_reference -min 0 $pixel_inputs

# IMU and pose ports, fabric across the die
set fabric_inputs [get_ports {imu_valid imu_data[*] pose_ready}]
set fabric_outputs [get_ports {imu_ready pose_valid pose_data[*]}]
if {$sdc_mode eq "shift"} {
  set fabric_clock sclk
  set fabric_budget 4500
} else {
  set fabric_clock fclk
  set fabric_budget 555
}
set fabric_reference [at_mean_arrival $fabric_clock]
set_input_delay {*}$fabric_reference -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs

# Register ring; in test modes the ring's tree runs on sclk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
if {$sdc_mode eq "func"} {
  set ring_clock rclk
} else {
  set ring_clock sclk
}
set ring_reference [at_mean_arrival $ring_clock]
set_input_delay {*}$ring_reference -max 4500 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4500 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Scan and test control from the tester, at the bottom edge with the ring. test_domain is left out: it is bounded
# with the crossings.
if {$sdc_mode eq "func"} {
  set test_clock rclk
} else {
  set test_clock sclk
}
set test_reference [at_mean_arrival $test_clock]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$test_reference -max 4500 $test_inputs
set_input_delay {*}$test_reference -min 0 $test_inputs
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$test_reference -max 4500 $test_outputs
set_output_delay {*}$test_reference -min 0 $test_outputs

# Resets in shift: the synchronizers are bypassed and the tester drives the pins on sclk. In func and capture
# they are asynchronous, bounded with the crossings.
if {$sdc_mode eq "shift"} {
  set reset_inputs [get_ports {prst_n frst_n rrst_n}]
  set_input_delay {*}$test_reference -max 4500 $reset_inputs
  set_input_delay {*}$test_reference -min 0 $reset_inputs
}

# Filter core alone on fclk, for unit synthesis; times in ps

# clock
create_clock -name fclk -period 1111 [get_ports clk]
set_clock_uncertainty 33 [get_clocks fclk]

# IMU and pose ports cross the die
set_input_delay 555 -clock fclk [get_ports {imu_valid imu_data[*] pose_ready}]
set_output_delay 555 -clock fclk [get_ports {imu_ready pose_valid pose_data[*]}]

# FIFO, register and reset-flag ports come from flops of the crossings next to the core
set_input_delay 150 -clock fclk [get_ports {meas_valid meas_data[*] cmd_ready vision_in_reset reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay 150 -clock fclk [get_ports {meas_ready cmd_valid cmd_data[*] reg_rdata[*]}]

# scan enable and reset settle within one clock
set_input_delay 300 -clock fclk [get_ports {rst_n scan_en}]

set_load 10 [all_outputs]

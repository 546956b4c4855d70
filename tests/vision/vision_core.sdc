# Unit-level constraints of vision_core on pclk, in ps

create_clock -name pclk -period 986 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Pixel bus straight from the pins
set_input_delay 395 -clock pclk [get_ports {pix_*}]

# FIFO ends and the register bridge are flops of the crossing logic beside the core
set_input_delay 120 -clock pclk [get_ports {cmd_valid cmd_data* meas_ready filter_in_reset reg_*}]
set_output_delay 150 -clock pclk [get_ports {cmd_ready meas_valid meas_data* reg_rdata*}]

# scan_en reaches only the clock-gate test pins of the lanes and capture engines, and is timed in shift mode
set_false_path -from [get_ports scan_en]

# On-chip variation, with twice the derate on the typical-only SRAM views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Clocks, in ps, defined alike in every mode; the modes differ in what their case analysis lets through

# pclk, camera pixel rate
# In shift it runs only the controller's own flops, since the mux holds the tree on sclk.
create_clock -name pclk -period 986 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# fclk, filter and fabric ports
create_clock -name fclk -period 1111 [get_ports fclk]
set_clock_uncertainty -setup 33 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# rclk, register ring
# In test modes the ring's mux holds its tree on sclk.
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# sclk, scan shift and the ring's capture pulse
# In func it reaches only the ring's sclk gate, which test_mode keeps off the tree.
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the cell derate.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Functional mode: pclk, fclk and rclk run their trees, test logic off
set sdc_mode func
source constraints/clocks.sdc

# Mode selection
# test_mode low selects the functional clocks and the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds every scan flop on its data input and every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]
# With scan_en low every scan flop takes its data input, so the scan-data checks are disabled.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

source constraints/ports.sdc
source constraints/crossings.sdc

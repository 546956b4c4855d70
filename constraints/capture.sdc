# At-speed capture: two pulses of one fast domain, or one sclk pulse for the ring domain
set sdc_mode capture
source constraints/clocks.sdc

# Mode selection
# test_mode high, scan_en low, as the tester holds them through the capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Each controller's mux has handed over to the functional clock 16 fast cycles before its first pulse, so its
# select is held at the functional side, and sclk reaches only the ring's tree in this mode. sclk stays low while
# a fast domain pulses: one domain pulses in each pattern (specification, Clocks and test).
set_case_analysis 0 [get_pins {u_pclk_occ.u_clock_mux.u_mux/B2 u_pclk_occ.u_clock_mux.u_select_inverter/A}]
set_case_analysis 0 [get_pins {u_fclk_occ.u_clock_mux.u_mux/B2 u_fclk_occ.u_clock_mux.u_select_inverter/A}]
# With scan_en low every scan flop takes its data input, so the scan-data checks are disabled.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

source constraints/ports.sdc
source constraints/crossings.sdc

# Scan outputs against the fast domains
# The chain ends are strobed during the next shift, with the fast clocks stopped: one domain pulses in each
# pattern (specification, Clocks and test), and no pclk or fclk launch is seen at scan_out in its own pattern.
set_false_path -from [get_clocks {pclk fclk}] -to [get_ports {scan_out[*]}]

# Scan shift: sclk through the clock controllers and the ring's test mux to every tree
set sdc_mode shift
source constraints/clocks.sdc

# Mode selection
# test_mode high passes sclk to every tree. scan_en stays free, timed on sclk like the other scan inputs.
set_case_analysis 1 [get_ports test_mode]
# Each controller's mux sits on sclk all through shift, because scan_en rose before the first shift edge. Holding
# its select keeps pclk and fclk on the controllers' own flops.
set_case_analysis 1 [get_pins {u_pclk_occ.u_clock_mux.u_mux/B2 u_pclk_occ.u_clock_mux.u_select_inverter/A}]
set_case_analysis 1 [get_pins {u_fclk_occ.u_clock_mux.u_mux/B2 u_fclk_occ.u_clock_mux.u_select_inverter/A}]

source constraints/ports.sdc
source constraints/crossings.sdc

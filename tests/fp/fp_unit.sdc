# Timing of one FP32 unit on fclk at the SS corner, times in ps

# fclk
create_clock -name fclk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# OCV
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# operands come straight from the sequencer's flops
set_input_delay 120 -clock fclk [delete_from_list [all_inputs] [get_ports clk]]

# results go through the sequencer's write-back select before its flops
set_output_delay 300 -clock fclk [all_outputs]
set_load 2 [all_outputs]

# Clock tree stage: controllers at their pins, trees from them, SRAMs on the register trees, then setup repair at SS
# and hold repair at FF against the built trees

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lib/clock.tcl
source flow/checks/clock_arrivals.tcl
source flow/lib/grid.tcl
source flow/lobelia_vio/setup.tcl

read_kit_corners $timing_corners
load_stage place
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $design_sdc

# A buffer at every port that switches; clock ports get theirs with the trees
# The functional constraints hold test_mode and scan_en, and through test_mode the scan outputs, at constants,
# which buffer_ports passes by; these ports switch in the test modes, so their case analysis is lifted here.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
keep_port_buffers $port_buffer_cell
read_sdc $design_sdc

source flow/lobelia_vio/clock.tcl

# Port budgets now count from the trees' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $design_sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Slew and load limits, then setup at SS and hold at FF, with the SRAMs' 50 ps of hold among the ends
unset_case_analysis [get_ports $constant_ports]
repair_design
set_case_analysis 0 [get_ports $constant_ports]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
save_stage cts

# Timing on the trees, both corners
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.rpt
report_clock_skew > $build_dir/cts_skew.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

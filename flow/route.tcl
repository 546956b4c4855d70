# Routing stage: global route with timing repair on its parasitics, then detailed route

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lib/grid.tcl
source flow/lobelia_vio/setup.tcl

read_kit_corners $timing_corners
load_stage cts
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $design_sdc

# Global route, and the congestion map for the channels between the SRAMs
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics, then route the changed nets again
global_route -start_incremental
unset_case_analysis [get_ports $constant_ports]
repair_design
set_case_analysis 0 [get_ports $constant_ports]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage groute

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit $route_time_limit
report_worst_slack -max

# The routed database; the ECO stage repairs on extracted parasitics, then fills
save_stage routed

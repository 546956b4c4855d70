# Placement stage: scan swap, first global placement, chain stitching, placement, repair and legalization

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/grid.tcl
source flow/lobelia_vio/setup.tcl

read_kit_views SS
load_stage floorplan
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops, then a first placement to stitch by
# The constraints are read after the swap, because an exception on a replaced flop goes with its old instance.
swap_scan_flops scan_en $scan_excluded
read_sdc $design_sdc
global_placement -density $place_density -skip_io

# Chains by location, then placement for timing
stitch_scan_chains $scan_chains [scan_flops_by_clock] $scan_lockup_cell $scan_output_gate
global_placement -density $place_density -timing_driven -incremental

# Electrical repair builds the scan_en buffer tree along with the other high-fanout nets
# Timing-driven placement replaces cells too, so the constraints are read again before repair and report.
read_sdc $design_sdc
estimate_parasitics -placement
unset_case_analysis [get_ports $constant_ports]
repair_design
set_case_analysis 0 [get_ports $constant_ports]
detailed_placement
check_placement -verbose

# Supplies of the cells added here: lockup latches, output gates and repair buffers
global_connect
check_supplies
save_stage place
write_verilog $build_dir/place.v

# Placed timing at SS with scan flops, OCV and uncertainty, on ideal clocks
read_sdc $design_sdc
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

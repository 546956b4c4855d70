# Finishing stage: routed timing at SS and FF on extracted parasitics, and the SPEF for hand-off

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lobelia_vio/setup.tcl

read_kit_corners $timing_corners
load_stage final
set_wire_values

# Parasitics first, then the constraints, since port budgets follow the routed trees' mean arrival
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $design_sdc

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/final_timing.rpt
report_clock_skew > $build_dir/final_skew.rpt

# Electrical limits with the constant ports let go, so that their cones are judged too
unset_case_analysis [get_ports $constant_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
read_sdc $design_sdc
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

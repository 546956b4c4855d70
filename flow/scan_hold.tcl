# Scan shift repair after the clock tree stage: the chains' scan-data paths are timed in shift alone, so their hold is
# repaired in a session of that mode, after the functional repairs, and the tree stage's database is written again

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lib/grid.tcl
source flow/lobelia_vio/setup.tcl

read_kit_corners $timing_corners
load_stage cts
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $shift_sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup, then hold with margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
save_stage cts
report_worst_slack -max
report_worst_slack -min

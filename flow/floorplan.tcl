# Floorplan stage: outline, macros, pins, taps and power grid on the synthesized netlist

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lib/floorplan.tcl
source flow/lib/grid.tcl
source flow/lobelia_vio/setup.tcl

read_kit_views SS
read_verilog $build_dir/synth.v
link_design $design_top
read_sdc $design_sdc
set_wire_values

source flow/lobelia_vio/floorplan.tcl

write_power_sources $build_dir/power_sources.toml {VDD VSS} $grid_mesh_pitch
save_stage floorplan

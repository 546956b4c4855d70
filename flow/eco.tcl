# ECO stage on the routed database: timing repair on extracted parasitics in one mode, with the changed nets
# routed again. The block's file sets the modes, their order, the margins and the slew target.
#   ECO_SDC    constraints of the mode
#   ECO_FROM   stage to start from
#   ECO_TO     stage to write
#   ECO_FINAL  1 in the last run: fillers, supplies and the final netlist
#   ECO_REPAIR the repair hook

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lib/grid.tcl
source flow/lobelia_vio/setup.tcl
source flow/lobelia_vio/eco.tcl

read_kit_corners $timing_corners
load_stage $::env(ECO_FROM)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# The block's own repair requirements for this mode, over its constraints
if {[llength [info procs eco_mode_requirements]]} {
  eco_mode_requirements [file rootname [file tail $::env(ECO_SDC)]]
}

set_max_transition $eco_max_slew [current_design]

# Setup at SS and hold at FF with the block's margins, the changed nets routed again. The repair itself is the
# layout tool's own ECO command, sourced from the tool hook ECO_REPAIR.
source $::env(ECO_REPAIR)
report_worst_slack -max
report_worst_slack -min
report_tns

if {$::env(ECO_FINAL)} {
  # Slew and load limits of the nets that the constraints hold constant, which the repair above passes by, on
  # extracted parasitics with the case analysis lifted; the changed nets are routed again.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build_dir/$::env(ECO_TO)_constant.spef
  read_spef $build_dir/$::env(ECO_TO)_constant.spef
  global_route -start_incremental
  unset_case_analysis [get_ports $constant_ports]
  repair_design
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/$::env(ECO_TO)_constant_drc.rpt -droute_time_limit $route_time_limit
  read_sdc $::env(ECO_SDC)

  # A marker that the router leaves between a net's wire and a cell's own metal: the cell is moved aside by a
  # padding of one site, and its nets and the marker's net are routed again.
  set marker_nets {}
  set marker_cells {}
  set markers [open $build_dir/$::env(ECO_TO)_constant_drc.rpt]
  foreach line [split [read $markers] \n] {
    if {[regexp {srcs: net:(\S+) inst:(\S+)} $line -> net_name cell_name]} {
      lappend marker_nets $net_name
      lappend marker_cells $cell_name
    }
  }
  close $markers
  if {[llength $marker_cells]} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach cell_name [lsort -unique $marker_cells] {
      set_placement_padding -instances [get_cells $cell_name] -left 1 -right 1
    }
    detailed_placement
    foreach net_name [lsort -unique $marker_nets] {
      odb::dbWire_destroy [[$block findNet $net_name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/$::env(ECO_TO)_marker_drc.rpt -droute_time_limit $route_time_limit
    foreach cell_name [lsort -unique $marker_cells] {
      set_placement_padding -instances [get_cells $cell_name] -left 0 -right 0
    }
  }

  # Fill every gap in the rows, then the supplies of the fillers
  filler_placement $fill_cells
  global_connect
  check_supplies
  check_placement -verbose
}

# The database and DEF are written before any later extraction, which would drop the router's patches.
save_stage $::env(ECO_TO)
if {$::env(ECO_FINAL)} {
  write_verilog $build_dir/$::env(ECO_TO).v
}

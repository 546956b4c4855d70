# Static drop of the supply grid on the routed database, an estimate for designing the grid
#
# Sign-off judges the drop at the workload's power, which takes an hour to find. This estimate takes a minute: cells
# at the SDC's clocks with an input activity of 0.2, SRAMs at the powers that sign-off's workload gave them in run
# signoff_03 (Liberty's power plus the specification's estimate), and the kit's resistances. Cell power comes out
# at about twice the workload's, so the figure errs high.
#   GRID_STAGE  stage to read, routed or final

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lobelia_vio/setup.tcl

foreach file [kit_liberty_files SS] {
  read_liberty $file
}
load_stage $::env(GRID_STAGE)
read_sdc $design_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.2

# Sheet resistance (ohm) of each layer from the platform's RC table and the layer's minimum width, M8 and M9 as M7,
# and ohms per cut
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# SRAMs, in watts: the gradient banks and the sums memories run on pclk, the other 256x64 banks on fclk
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set watts 4.66e-3 }
    fakeram7_64x256 { set watts 3.86e-3 }
    fakeram7_128x64 { set watts 3.55e-3 }
    fakeram_256x64 { set watts [expr {[string match *u_gy* $name] ? 3.86e-3 : 3.55e-3}] }
  }
  set_pdnsim_inst_power -inst $name -power $watts
}

# Feed points as in the floorplan stage's sources file
set file [open $build_dir/power_sources.toml]
set sources [read $file]
close $file
foreach net {VDD VSS} volts {0.63 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  regexp "sources.$net = (\[^\n\]*)" $sources -> points
  set file [open $build_dir/grid_drop_$net.csv w]
  foreach {x y} [regexp -all -inline {[0-9]+\.[0-9]+} $points] {
    puts $file "$x,$y,1.6,$volts"
  }
  close $file
  analyze_power_grid -net $net -vsrc $build_dir/grid_drop_$net.csv
}

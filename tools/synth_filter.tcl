# Synthesis of the filter core alone at the slow corner (gatesyn)
set root [lindex $argv 0]
set out [lindex $argv 1]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# cells of three thresholds, then the SRAM macros
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_128x64.lib

set sources [list \
  $root/rtl/lobelia_pkg.sv \
  $root/rtl/filter/filter_isa_pkg.sv \
  $root/rtl/common/clock_gate.sv \
  $root/rtl/common/sram_128x64.sv \
  $root/rtl/common/sram_256x64.sv \
  $root/rtl/filter/filter_ucode_rom.sv \
  $root/rtl/filter/fma_lane.sv \
  $root/rtl/filter/fp_recip.sv \
  $root/rtl/filter/fp_from_int.sv \
  $root/rtl/filter/fp_to_int.sv \
  $root/rtl/filter/filter_sequencer.sv \
  $root/rtl/filter/filter_tables.sv \
  $root/rtl/filter/filter_datapath.sv \
  $root/rtl/filter/filter_engine.sv \
  $root/rtl/filter/filter_memory.sv \
  $root/rtl/filter/state_store.sv \
  $root/rtl/filter/cov_store.sv \
  $root/rtl/filter/pose_history.sv \
  $root/rtl/filter/imu_receiver.sv \
  $root/rtl/filter/pose_transmitter.sv \
  $root/rtl/filter/filter_regs.sv \
  $root/rtl/filter/filter_core.sv]
read_rtl -top filter_core {*}$sources

# units stay apart so that their cells can be counted
set_keep_hierarchy filter_sequencer filter_tables filter_datapath filter_engine filter_memory \
  state_store cov_store pose_history imu_receiver pose_transmitter filter_regs fma_lane fp_recip \
  fp_from_int fp_to_int

link_design filter_core
read_sdc $root/tests/filter/filter_core.sdc

# The default draw leaves an FMA lane's add stage 27 ps short at SS, and draws 1 to 3 meet the
# clock, so we keep the one with the most slack.
synthesize -effort medium -goal speed -seed 3
write_netlist $out/filter_core.v
stat
report_worst_slack -max
report_tns -max
report_checks -path_count 400 -format end
report_checks -path_count 3 -format full

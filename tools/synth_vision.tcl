# Unit synthesis of vision_core at SS, with the vision units kept apart so that each one's cells can be counted
# Arguments: file list, SDC, netlist out, thread count

lassign $argv file_list sdc_file netlist threads
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries, LVT first so that it sets the units
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# the same cell choices as the block's synthesis
set_dont_use {*DFFHQx4_* *DFFLQ* SDF* ICG* DHL* DLL* BUF*_SL INV*_SL CKINV*_SL HB*_SL DFF*_SL TIE*_SL}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
set_memory_limit 65536

set_keep_hierarchy {pixel_input patch_scheduler matcher_lane template_store template_capture sums_unit command_decode vision_regs}
read_rtl -top vision_core [split [string trim [read [open $file_list]]] "\n"]
link_design vision_core
read_sdc $sdc_file

synthesize
report_results
report_estimate -path_count 10
report_cell_usage
report_wns
report_tns
report_checks -path_count 5 -group_path_count 5
report_checks -group_path_count 400 -format end
write_netlist $netlist

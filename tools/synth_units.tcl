# Synthesis of lobelia_vio as tools/synth.tcl runs it, with every module kept as a group so that cells count by unit
# Arguments: file list, mode SDC, netlist out, thread count

lassign $argv file_list sdc_file netlist threads
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Libraries and cell choices of the block's synthesis
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
set_dont_use {*DFFHQx4_* *DFFLQ* SDF* ICG* DHL* DLL* BUF*_SL INV*_SL CKINV*_SL HB*_SL DFF*_SL TIE*_SL}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
set_memory_limit 65536

# Logic is optimised across the module borders and then sorted back into the modules, so the total stays near the
# flat build's, and the netlist keeps one module for each instance of the RTL.
set_keep_hierarchy -all -across

read_rtl -top lobelia_vio [split [string trim [read [open $file_list]]] "\n"]
link_design lobelia_vio
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

synthesize
report_results
report_cell_usage
write_netlist $netlist

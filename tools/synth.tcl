# Synthesis of lobelia_vio: slow-corner libraries of three threshold flavours, registers kept by name
# Arguments: file list, mode SDC, netlist out, stage folder, thread count

lassign $argv file_list sdc_file netlist stage_dir threads
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Libraries, LVT first so that it sets the units and leads for flops and clock buffers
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

# Cells kept out of the netlist
# DFFHQx4 has no scan twin. Scan flops, clock gates and latches come only where the RTL or the scan step puts them.
# SLVT is left to logic gates, so that flops, buffers and inverters hold its share of cells down.
set_dont_use {*DFFHQx4_* *DFFLQ* SDF* ICG* DHL* DLL* BUF*_SL INV*_SL CKINV*_SL HB*_SL DFF*_SL TIE*_SL}

# Registers keep their names and polarity for equivalence and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Slot headers and FIFO words are flop arrays by design, larger than the default memory limit
set_memory_limit 65536

read_rtl -top lobelia_vio [split [string trim [read [open $file_list]]] "\n"]
link_design lobelia_vio
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

synthesize -stages $stage_dir
report_results
report_cell_usage
write_netlist -flat $netlist

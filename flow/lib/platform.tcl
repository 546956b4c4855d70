# Kit views for the layout sessions

proc read_kit_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# Liberty files of one corner, cells of every flavour first and the macros' typical views last
proc kit_liberty_files {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $flavour $corner].lib.gz
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_kit_views {corner} {
  read_kit_lefs
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
}

# Several corners in one session, for repairs that judge setup at SS and hold at FF together
proc read_kit_corners {corners} {
  read_kit_lefs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

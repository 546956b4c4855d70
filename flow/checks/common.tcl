# Shared procedures of the layout checks: arguments, loading and the result line
#
# Arguments come as environment variables, because the layout tools take no words after the script:
#   CHECK_DB       the layout, a .def (read with CHECK_LEF) or an .odb
#   CHECK_LEF      LEF files, technology first, for a DEF
#   CHECK_LIBERTY  Liberty files of one corner
#   CHECK_SDC      constraint files of one mode, read from the project's root
#   CHECK_LABEL    name of the result line where one check runs in several modes or corners

proc check_argument {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  error "argument $name is not set"
}

proc check_files {name} {
  set files [check_argument $name]
  foreach file $files {
    if {![file readable $file]} {
      error "$name names $file, which cannot be read"
    }
  }
  return $files
}

proc load_layout {} {
  set layout [lindex [check_files CHECK_DB] 0]
  switch -- [file extension $layout] {
    .def {
      foreach lef [check_files CHECK_LEF] {
        read_lef $lef
      }
      read_def $layout
    }
    .odb {
      read_db $layout
    }
    default {
      error "CHECK_DB $layout is neither a DEF nor an ODB"
    }
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "no block in $layout"
  }
}

proc load_liberty {} {
  foreach liberty [check_files CHECK_LIBERTY] {
    read_liberty $liberty
  }
}

proc load_constraints {} {
  foreach sdc [check_files CHECK_SDC] {
    read_sdc $sdc
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Print the result line and end the session, non-zero on failure
proc check_result {name passed figure} {
  set name [check_argument CHECK_LABEL $name]
  puts "CHECK $name [expr {$passed ? {PASS} : {FAIL}}] $figure"
  exit [expr {$passed ? 0 : 1}]
}

# Run a check body; an error inside it is a failure, never a pass
proc run_check {name body} {
  set name [check_argument CHECK_LABEL $name]
  if {[catch {uplevel 1 $body} message]} {
    puts "CHECK $name FAIL cannot run: [lindex [split $message \n] 0]"
    exit 1
  }
  puts "CHECK $name FAIL the check ended without a result"
  exit 1
}

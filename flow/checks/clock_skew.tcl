# Skew at each domain's registers behind its clock controller, against the specification's limit

source [file join [file dirname [info script]] clock_arrivals.tcl]

run_check clock_skew {
  set limit [check_argument CHECK_SKEW_LIMIT_PS 80]
  load_timing

  set passed 1
  set figures {}
  foreach {clock prefix} [check_domains] {
    lassign [domain_arrivals $clock $prefix] mean least greatest count
    set skew [expr {$greatest - $least}]
    puts [format "%s: %d registers, arrivals from %.1f to %.1f ps" $clock $count $least $greatest]
    if {$skew > $limit} {
      set passed 0
    }
    lappend figures [format "%s %.0f ps" $clock $skew]
  }
  check_result clock_skew $passed "[join $figures {, }] (limit $limit ps)"
}

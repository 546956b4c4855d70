# Mean insertion delay at each domain's registers through its clock controller, against the specification's window

source [file join [file dirname [info script]] clock_arrivals.tcl]

run_check clock_insertion {
  set window [check_argument CHECK_INSERTION_PS {325 375}]
  lassign $window lowest highest
  load_timing

  set passed 1
  set figures {}
  foreach {clock prefix} [check_domains] {
    lassign [domain_arrivals $clock $prefix] mean least greatest count
    puts [format "%s: %d registers, mean %.1f ps, from %.1f to %.1f ps" $clock $count $mean $least $greatest]
    if {$mean < $lowest || $mean > $highest} {
      set passed 0
    }
    lappend figures [format "%s %.0f ps" $clock $mean]
  }
  check_result clock_insertion $passed "[join $figures {, }] (window $lowest to $highest ps)"
}

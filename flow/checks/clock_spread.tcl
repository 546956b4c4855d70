# Report of the spread of clock arrivals behind each clock controller: the earliest and latest register clock pins,
# the arrivals in 5 ps bins, and the module (two levels of hierarchy) of each register later than CHECK_LATE_PS.
# A report, not a check: it fails only when it cannot run. Arguments as for the clock checks (clock_arrivals.tcl).

source [file join [file dirname [info script]] clock_arrivals.tcl]

set late_limit [check_argument CHECK_LATE_PS 380]
load_timing
foreach {clock prefix} [check_domains] {
  set rows {}
  foreach pin [registers_behind [controller_output $prefix]] {
    lappend rows [list [rising_arrival $pin $clock] $pin]
  }
  if {[llength $rows] == 0} {
    error "no registers behind $prefix"
  }
  set rows [lsort -real -index 0 $rows]
  puts "SPREAD $clock [llength $rows] registers"
  foreach row [lrange $rows 0 9] {
    puts [format "EARLY %s %.1f ps %s" $clock {*}$row]
  }
  foreach row [lrange $rows end-9 end] {
    puts [format "LATE %s %.1f ps %s" $clock {*}$row]
  }
  set bins [dict create]
  set groups [dict create]
  foreach row $rows {
    lassign $row arrival pin
    dict incr bins [expr {int($arrival / 5) * 5}]
    if {$arrival > $late_limit && [regexp {^([^/.]+[./][^/.]+)} $pin -> group]} {
      dict incr groups $group
    }
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "BIN %s %d to %d ps: %d" $clock $bin [expr {$bin + 5}] [dict get $bins $bin]]
  }
  dict for {group count} $groups {
    puts "LATE_MODULE $clock over $late_limit ps: $group $count"
  }
}

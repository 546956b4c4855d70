# Utilization of the L-shaped core: standard cells, taps and macros over the core area less the notch

source [file join [file dirname [info script]] common.tcl]

# Area of a rectilinear polygon, in um2
proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    set sum [expr {$sum + $x1 * $y2 - $x2 * $y1}]
  }
  expr {abs($sum) / 2.0}
}

run_check utilization {
  load_layout
  set target [check_argument CHECK_UTIL_TARGET 53.0]
  set tolerance [check_argument CHECK_UTIL_TOLERANCE 1.0]
  set block [ord::get_db_block]

  # Outline from the die polygon, core box from the rows
  # Some versions of the database give the polygon's points as a vector of points, others as a list of pairs
  set outline {}
  set points [[$block getDieAreaPolygon] getPoints]
  if {[catch {$points size} count]} {
    foreach pair $points {
      lappend outline [list [microns [lindex $pair 0]] [microns [lindex $pair 1]]]
    }
  } else {
    for {set index 0} {$index < $count} {incr index} {
      set point [$points get $index]
      lappend outline [list [microns [$point getX]] [microns [$point getY]]]
    }
  }
  if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }
  set die [$block getDieArea]
  set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  if {[llength [$block getRows]] == 0} {
    error "the layout has no rows"
  }
  set core [$block getCoreArea]
  lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_x1 core_y1 core_x2 core_y2
  lassign $die_box die_x1 die_y1 die_x2 die_y2

  # The notch is what the outline leaves of its box. Its inner edges are set in from the die by the same margins
  # as the core's outer edges, so the core loses the notch grown by those margins.
  set die_area [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]
  set notch_area [expr {$die_area - [polygon_area $outline]}]
  set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
  set core_notch 0.0
  if {$notch_area > 1e-6} {
    if {[llength $outline] != 6} {
      error "the outline has [llength $outline] corners, and only an L is measured"
    }
    foreach point $outline {
      lassign $point x y
      if {$x > $die_x1 && $x < $die_x2 && $y > $die_y1 && $y < $die_y2} {
        set inner [list $x $y]
      }
    }
    lassign $inner inner_x inner_y
    set notch_on_right [expr {abs($inner_x - $die_x1) > abs($die_x2 - $inner_x) ? 1 : 0}]
    set notch_on_top [expr {abs($inner_y - $die_y1) > abs($die_y2 - $inner_y) ? 1 : 0}]
    set width [expr {$notch_on_right ? ($core_x2 - ($inner_x - ($die_x2 - $core_x2))) : (($inner_x + ($core_x1 - $die_x1)) - $core_x1)}]
    set height [expr {$notch_on_top ? ($core_y2 - ($inner_y - ($die_y2 - $core_y2))) : (($inner_y + ($core_y1 - $die_y1)) - $core_y1)}]
    set core_notch [expr {$width * $height}]
  }
  set core_l [expr {$core_area - $core_notch}]

  # Placed area: standard cells with taps, and macros; fill is left out
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *FILLER* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }

  set utilization [expr {100.0 * ($cells + $macros) / $core_l}]
  puts [format "cells and taps %.0f um2, macros %.0f um2, core %.0f um2 less notch %.0f um2" $cells $macros $core_area $core_notch]
  check_result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% (target %.0f%% within %.1f points, core %.0f um2)" $utilization $target $tolerance $core_l]
}

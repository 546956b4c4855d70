# Worst setup or hold paths of one mode at one corner, on the routed layout with extracted parasitics
#
# A report, not a check: it ends non-zero only when a file cannot be read or no path is found. Beyond common.tcl's
# arguments:
#   CHECK_SPEF         parasitics of the corner (required)
#   CHECK_PATHS        setup or hold
#   CHECK_MODE         name of the mode, for the report
#   CHECK_CORNER       name of the corner, for the report
#   CHECK_CLOCKS       clocks whose setup paths are listed (default: pclk fclk)
#   CHECK_PATH_COUNT   paths a clock for setup, end points for hold (default 5)
#   CHECK_SETTINGS     the flow's block settings and ECO file, for their repair margins
#   CHECK_REPORT       file the report is written to

source [file join [file dirname [info script]] common.tcl]

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc signed {value} {
  format %+.1f $value
}

# What a path starts or ends at: a port, an SRAM or logic
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return SRAM
  }
  return logic
}

proc path_kind {start end} {
  set from [pin_kind $start]
  set to [pin_kind $end]
  if {$from eq "logic" && $to eq "logic"} {
    return logic
  }
  return "$from to $to"
}

proc pin_label {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return "$name (port)"
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  return "$name ([$master getName])"
}

# Clock arrival at the pin that launched a path, found among the pins of the whole path back to its clock source.
# The launching edge is the latest one at that pin that comes before the data leaves the cell, which holds for
# latches too.
proc launch_arrival {path_end min_max} {
  set pins [lreverse [[$path_end path] pins]]
  set start [lindex [$path_end points] 0]
  set index [lsearch -exact $pins [$start pin]]
  if {$index <= 0} {
    return ""
  }
  set clock_pin [lindex $pins [expr {$index - 1}]]
  set leaves [ps [$start arrival]]
  set launch ""
  foreach edge {rise fall} {
    set arrival [ps [$clock_pin arrival $edge $min_max]]
    if {abs($arrival) < 1e6 && $arrival <= $leaves && ($launch eq "" || $arrival > $launch)} {
      set launch $arrival
    }
  }
  return $launch
}

# Data path delay split into cell arcs and wires: a step that ends on a driver pin is a cell's, one that ends on a
# load pin is a wire's. The launching cell's clock-to-output counts as a cell arc and is also given alone.
proc delay_split {path_end launch} {
  set cells 0.0
  set wires 0.0
  set stages 0
  set points [$path_end points]
  set previous [ps [[lindex $points 0] arrival]]
  set first $previous
  set clock_to_output ""
  if {$launch ne ""} {
    set clock_to_output [expr {$previous - $launch}]
    set cells $clock_to_output
    set first $launch
  }
  foreach point [lrange $points 1 end] {
    set arrival [ps [$point arrival]]
    if {[[$point pin] is_driver]} {
      set cells [expr {$cells + $arrival - $previous}]
      incr stages
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  list [expr {$previous - $first}] $cells $wires $stages $clock_to_output
}

# A figure with one decimal, or a dash where there is none; expr would turn a formatted "0.90" back into 0.9
proc figure {value {format %.1f}} {
  if {$value eq ""} {
    return -
  }
  format $format $value
}

# Value under the keys, or an empty string where there is none
proc entry {table args} {
  if {[dict exists $table {*}$args]} {
    return [dict get $table {*}$args]
  }
  return ""
}

# Clock uncertainties and derates as the session holds them, from the constraints that it writes back
proc written_constraints {scratch} {
  write_sdc $scratch
  set uncertainty [dict create]
  set derates [dict create]
  set file [open $scratch]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(.+)$} $line -> check value clocks]} {
      foreach clock [string map {"[" "" "]" "" "get_clocks" "" "\{" "" "\}" ""} $clocks] {
        dict set uncertainty $clock $check $value
      }
    } elseif {[regexp {^set_timing_derate\s+(.*?)\s*-(early|late)\s+(\S+)\s*(.*)$} $line -> type side value objects]} {
      set applies [expr {$type eq "" ? "every cell and net" : "[string map {- {} _ { }} $type] of"}]
      if {$objects ne ""} {
        regsub -all {\[get_\w+ |[\[\]\{\}]} $objects {} objects
        regsub -all {\S+/} $objects {} objects
        append applies " $objects"
      }
      dict set derates $applies $side $value
    }
  }
  close $file
  file delete $scratch
  list $uncertainty $derates
}

# Variables of the flow's settings file, read in a safe interpreter so that nothing else of it runs here
proc flow_setting {name} {
  set reader [interp create -safe]
  foreach name_of_file [check_files CHECK_SETTINGS] {
    set file [open $name_of_file]
    $reader eval [read $file]
    close $file
  }
  if {![$reader eval [list info exists $name]]} {
    error "the flow settings set no $name"
  }
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

run_check worst_paths {
  set label [check_argument CHECK_LABEL worst_paths]
  set kind [check_argument CHECK_PATHS]
  if {$kind ni {setup hold}} {
    error "CHECK_PATHS is $kind, not setup or hold"
  }
  set mode [check_argument CHECK_MODE]
  set corner [check_argument CHECK_CORNER]
  set count [check_argument CHECK_PATH_COUNT 5]
  set report_file [check_argument CHECK_REPORT]
  set spef [lindex [check_files CHECK_SPEF] 0]
  check_files CHECK_SETTINGS

  # Layout, parasitics, then the mode's constraints with the tree built, as the flow's ECO stage reads them
  load_layout
  load_liberty
  read_spef $spef
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]

  set report [list]
  lappend report "[string totitle $kind] paths, $mode at $corner"
  lappend report ""
  lappend report "Layout [lindex [check_argument CHECK_DB] 0], parasitics $spef,"
  lappend report "constraints [check_argument CHECK_SDC]"
  lappend report ""

  # Uncertainties and derates in effect
  lassign [written_constraints $report_file.sdc] uncertainty derates
  if {[dict size $uncertainty] == 0} {
    error "no clock uncertainty in effect"
  }
  lappend report "Clock uncertainty in $mode (ps)"
  lappend report [format "  %-8s %8s %8s" clock setup hold]
  foreach clock [lsort [dict keys $uncertainty]] {
    set values {}
    foreach check {setup hold} {
      lappend values [figure [entry $uncertainty $clock $check] %g]
    }
    lappend report [format "  %-8s %8s %8s" $clock {*}$values]
  }
  lappend report ""
  lappend report "Timing derates in $mode"
  lappend report [format "  %-40s %6s %6s" "applies to" early late]
  dict for {applies sides} $derates {
    set values {}
    foreach side {early late} {
      lappend values [figure [entry $sides $side] %.2f]
    }
    lappend report [format "  %-40s %6s %6s" $applies {*}$values]
  }
  lappend report ""

  if {$kind eq "setup"} {
    set summary {}
    foreach clock [check_argument CHECK_CLOCKS {pclk fclk}] {
      # A group name that the timer does not know selects every group, so the ends are filtered by group as well.
      set ends {}
      foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
          -path_group $clock] {
        if {[$path_end path_group_name] eq $clock} {
          lappend ends $path_end
        }
      }
      if {[llength $ends] == 0} {
        error "no setup path of $clock"
      }
      lappend report "Worst setup paths of $clock (ps)"
      lappend report [format "  %-2s %8s  %-14s %7s %7s %7s %6s %6s %6s %6s %7s %7s %6s" \
        # slack kind data cell wire cell% wire% clk-q setup launch capture crpr]
      set rank 0
      foreach path_end $ends {
        incr rank
        set start [[lindex [$path_end points] 0] pin]
        set end [$path_end pin]
        set launch [launch_arrival $path_end max]
        lassign [delay_split $path_end $launch] data cells wires stages clock_to_output
        set slack [ps [$path_end slack]]
        if {$rank == 1} {
          lappend summary "$clock [signed $slack] ps"
        }
        lappend report [format "  %-2d %8s  %-14s %7.1f %7.1f %7.1f %5.0f%% %5.0f%% %6s %6.1f %7s %7.1f %6.1f" \
          $rank [signed $slack] [path_kind $start $end] $data $cells $wires \
          [expr {$data > 0 ? 100.0 * $cells / $data : 0}] [expr {$data > 0 ? 100.0 * $wires / $data : 0}] \
          [figure $clock_to_output] \
          [ps [$path_end margin]] [figure $launch] [ps [$path_end target_clk_delay]] [ps [$path_end check_crpr]]]
        lappend report "       from [pin_label $start]"
        lappend report "       to   [pin_label $end], $stages cells"
      }
      lappend report ""
    }

    # Other groups, for context
    lappend report "Worst setup slack of the other path groups (ps)"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set group [$path_end path_group_name]
      if {$group in [check_argument CHECK_CLOCKS {pclk fclk}]} continue
      lappend report [format "  %-14s %8s  %s, %s" $group [signed [ps [$path_end slack]]] [$path_end check_role] \
        [get_full_name [$path_end pin]]]
    }
    lappend report ""

    set margin [flow_setting eco_setup_margin]
    lappend report "Flow setup margin: $margin ps in the ECO stage's repair"
  } else {
    set ends [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no hold path"
    }
    lappend report "Worst hold end points (ps)"
    lappend report [format "  %-2s %8s  %-12s %-6s %-6s %7s %7s %7s" # slack check from to data launch capture]
    set rank 0
    foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
      incr rank
      set start [[lindex [$path_end points] 0] pin]
      set slack [ps [$path_end slack]]
      if {$rank == 1} {
        set summary [list "worst [signed $slack] ps"]
      }
      set launch_clock [get_property $path_end startpoint_clock]
      set capture_clock [get_property $path_end endpoint_clock]
      set launch [launch_arrival $path_end min]
      set data [lindex [delay_split $path_end $launch] 0]
      lappend report [format "  %-2d %8s  %-12s %-6s %-6s %7.1f %7s %7.1f" \
        $rank [signed $slack] [$path_end check_role] \
        [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
        [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
        $data [figure $launch] [ps [$path_end target_clk_delay]]]
      lappend report "       end   [pin_label [$path_end pin]]"
      lappend report "       start [pin_label $start]"
    }
    lappend report ""
    lappend report "Flow hold margins: [flow_setting hold_margin] ps in the repair after the tree,\
[flow_setting eco_hold_margin] ps in the ECO stage's repair"
  }

  set file [open $report_file w]
  puts $file [join $report \n]
  puts $file ""
  close $file
  puts [join $report \n]
  puts "REPORT $label DONE [join $summary {, }]"
  exit 0
}

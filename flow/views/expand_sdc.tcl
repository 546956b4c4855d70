# Hand-off constraints of one mode: constraints/MODE.sdc with its sourced files, conditions, loops and procedures
# resolved to plain SDC, the comments kept
#   VIEW_MODE  func, shift or capture
#   VIEW_SDC   file to write

set build_dir $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set view_sdc $::env(VIEW_SDC)
source flow/lib/platform.tcl

# The routed layout at every corner, so that each port budget's reference register is the one nearest the mean
# clock arrival at all three
set view_corners {SS TT FF}
read_kit_corners $view_corners
load_stage final
set_wire_values
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Replay
# The constraints are run a second time in a child interpreter, in which every SDC command writes itself out and
# every object query stands for its own text. Control structures and sourced files are walked here, so that the
# comments of the branches taken are kept and the rest are left out.
interp create replay
set lines {}
set pending {}
set adjacent 0

proc emit {line} {
  global lines pending
  foreach group $pending {
    if {[llength $lines]} {
      lappend lines ""
    }
    lappend lines {*}$group
  }
  set pending {}
  lappend lines $line
  set ::adjacent 0
}

# The reference register of a port budget, as the constraints choose it on this layout. Behind the built trees the
# port budgets propagate every clock, so the first budget brings that command in ahead of the comments before it.
proc reference_arrival {clock} {
  global lines
  if {"set_propagated_clock \[all_clocks\]" ni $lines} {
    lappend lines "" "# The clock trees are built, so every clock is propagated." \
      "set_propagated_clock \[all_clocks\]"
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "no registers reached by $clock, so its port budgets have no reference"
  }
  list -clock [lindex $words 1] -reference_pin [get_full_name [lindex $words 3]]
}

interp alias replay emit {} emit
interp alias replay reference_arrival {} reference_arrival
replay eval {
  set queries {}

  # An object query becomes a token, one list element, that is written out as the query's own text
  proc query {command words} {
    set text $command
    foreach word $words {
      if {[string match -* $word]} {
        append text " $word"
      } else {
        append text " {[join $word]}"
      }
    }
    lappend ::queries "\[$text\]"
    return "@query[expr {[llength $::queries] - 1}]"
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers all_inputs all_outputs all_clocks} {
    proc $command {args} "query $command \$args"
  }

  # A bus index written without braces (stage[0]) is kept as text, as the timer's own SDC reader does
  proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^[0-9*]+$} [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    error "invalid command name \"[lindex $args 0]\""
  }

  proc at_mean_arrival {clock} {
    lassign [reference_arrival $clock] clock_option name reference_option pin
    list $clock_option $name $reference_option [query get_pins [list $pin]]
  }

  proc word_text {word} {
    if {[regexp {^@query(\d+)$} $word -> index]} {
      return [lindex $::queries $index]
    }
    if {[string match *@query* $word]} {
      error "an object query inside the word '$word' has no plain SDC form"
    }
    if {[regexp {^[-\w.:/*]+$} $word]} {
      return $word
    }
    return "{$word}"
  }

  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                   set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_disable_timing
                   set_driving_cell set_drive set_load set_input_transition set_input_delay set_output_delay
                   set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
                   set_max_capacitance set_max_fanout set_units} {
    proc $command {args} "emit \[join \[lmap word \[linsert \$args 0 $command\] {word_text \$word}\]\]"
  }
}

# Files sourced from constraints/ are walked in place, others (the sign-off helper for port budgets) only provide
# procedures that the replay resolves itself.
proc walk_file {path} {
  if {[file dirname $path] ne "constraints"} {
    return
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  walk $text
}

proc walk {text} {
  global pending adjacent
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq ""} {
      set adjacent 0
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      if {$adjacent} {
        lset pending end [concat [lindex $pending end] [list $trimmed]]
      } else {
        lappend pending [list $trimmed]
        set adjacent 1
      }
      continue
    }

    # A comment group right above a procedure or a block that writes nothing goes with it, and so do the block's
    # own comments.
    set before [llength $::lines]
    set groups [expr {[llength $pending] - $adjacent}]
    set adjacent 0
    set name [lindex [regexp -inline {^\S+} $trimmed] 0]
    switch -- $name {
      source {
        walk_file [lindex $trimmed 1]
        continue
      }
      proc {
        replay eval $trimmed
      }
      if {
        set words [lrange $trimmed 1 end]
        while {[llength $words]} {
          if {[lindex $words 0] eq "else"} {
            walk [lindex $words 1]
            break
          }
          if {[replay eval [list expr [lindex $words 0]]]} {
            walk [lindex $words 1]
            break
          }
          set words [lrange $words 2 end]
          if {[lindex $words 0] eq "elseif"} {
            set words [lrange $words 1 end]
          }
        }
      }
      foreach {
        lassign [lrange $trimmed 1 end] variable values body
        foreach value [replay eval [list subst $values]] {
          replay eval [list set $variable $value]
          walk $body
        }
      }
      default {
        replay eval $trimmed
      }
    }
    if {$name in {proc if foreach} && [llength $::lines] == $before} {
      set pending [lrange $pending 0 [expr {$groups - 1}]]
    }
  }
}

walk_file constraints/$mode.sdc

set channel [open $view_sdc w]
puts $channel "# Lobelia-VIO constraints of the $mode mode, in ps and fF, for integration. Written by make views"
puts $channel "# (flow/views/expand_sdc.tcl) from constraints/$mode.sdc on the routed layout; each port budget counts from the"
puts $channel "# clock arrival at the register nearest the mean arrival of its clock, at every corner."
puts $channel ""
puts $channel [join $lines \n]
close $channel
puts "views: [llength $lines] lines of $mode constraints written to $view_sdc"

# Clock arrivals at the registers behind each clock controller, after the tree
#
# Beyond common.tcl's arguments:
#   CHECK_SPEF     parasitics of the corner; without it, wires are estimated from placement
#   CHECK_RC       the wire values for that estimate (default: the platform's)
#   CHECK_DOMAINS  pairs of clock name and controller instance (default: pclk u_pclk_occ fclk u_fclk_occ)

source [file join [file dirname [info script]] common.tcl]

proc load_timing {} {
  load_layout
  load_liberty
  load_constraints

  # OpenSTA passes no rising edge through a clock gate whose enable is held at 1, which test_mode at 0 does to the
  # controllers' pulse gates in func, so the constant is lifted. Each controller's mux is then held on its functional
  # input at its select pins (A2 selects the pulse gate, B2 sclk), which the capture pulses also take, and which keeps
  # data through the select logic out of the clock arrivals.
  catch {unset_case_analysis [get_ports test_mode]}
  foreach {clock prefix} [check_domains] {
    set mux [controller_mux $prefix]
    set_case_analysis 1 [get_pins [$mux getName]/A2]
    set_case_analysis 0 [get_pins [$mux getName]/B2]
  }

  # Insertion and skew are nominal figures, so the derates for on-chip variation are taken off
  unset_timing_derate

  set_propagated_clock [all_clocks]
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [lindex [check_files CHECK_SPEF] 0]
  } else {
    source [check_argument CHECK_RC $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    estimate_parasitics -placement
  }
}

# Clock mux cell of a controller
proc controller_mux {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "${prefix}?u_clock_mux" $name] || [string match "${prefix}?u_clock_mux?u_mux" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] clock mux cells found for $prefix"
  }
  lindex $found 0
}

# Output net of a controller
proc controller_output {prefix} {
  set inst [controller_mux $prefix]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "the clock mux of $prefix drives no net"
}

# Flop clock pins reached from a net through buffers, inverters and clock gates; lockup latches and macros end a
# branch without being counted
proc registers_behind {root} {
  set pins {}
  set seen [dict create [$root getName] 1]
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock] || [regexp {^(DLL|DHL)} $cell]} continue
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/CLK"
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} continue
          set driven [$output getNet]
          if {$driven eq "NULL" || [dict exists $seen [$driven getName]]} continue
          dict set seen [$driven getName] 1
          lappend next $driven
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Rising arrival in ps at a clock pin from the rising edge of the named clock
proc rising_arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  sta::redirect_string_begin
  report_arrival $pin
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late] && $late ne "---"} {
      return $late
    }
  }
  error "no arrival of $clock at $pin_name"
}

# Mean, least and greatest arrival of one domain, with its register count
proc domain_arrivals {clock prefix} {
  set pins [registers_behind [controller_output $prefix]]
  if {[llength $pins] == 0} {
    error "no registers behind $prefix"
  }
  set sum 0.0
  set least Inf
  set greatest -Inf
  foreach pin $pins {
    set arrival [rising_arrival $pin $clock]
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set greatest [expr {max($greatest, $arrival)}]
  }
  list [expr {$sum / [llength $pins]}] $least $greatest [llength $pins]
}

proc check_domains {} {
  set domains [check_argument CHECK_DOMAINS {pclk u_pclk_occ fclk u_fclk_occ}]
  if {[llength $domains] % 2 != 0} {
    error "CHECK_DOMAINS takes pairs of clock and controller"
  }
  return $domains
}

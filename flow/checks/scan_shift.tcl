# Scan shift simulation through every chain of a stitched layout
#
# Each chain is simulated cycle by cycle in shift (test_mode and scan_en at 1, every other input unknown), from
# unknown flop states. A random pattern goes in at scan_in, and after as many cycles as the chain has flops it must
# come out at scan_out, every bit in order, inverted or not as a whole. The chains must hold every scan flop once and
# differ in length by one flop at most. Gates take their Liberty functions, so CHECK_LIBERTY is needed.
#   CHECK_SCAN_CHAINS  number of chains (default 16)
#   CHECK_SCAN_SEED    seed of the pattern (default 1)

source [file join [file dirname [info script]] common.tcl]

# Tcl expression of a Liberty function over the array 'value'
proc function_expression {function} {
  set expression [string map {* " && " + " || " & " && " | " || "} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$value(\1)} expression
  return $expression
}

# Output function of a combinational cell, looked up once per master
proc cell_function {master output} {
  global functions
  set key $master/$output
  if {![info exists functions($key)]} {
    set lib_cell [get_lib_cells -quiet */$master]
    if {[llength $lib_cell] == 0} {
      error "no Liberty view of $master"
    }
    set function ""
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      if {[get_name $lib_pin] eq $output} {
        set function [$lib_pin function]
      }
    }
    if {$function eq ""} {
      error "no function for $master/$output"
    }
    set functions($key) [function_expression $function]
  }
  return $functions($key)
}

# Value 0, 1 or x of a gate output, where unknown inputs count as x only if they change the result
proc evaluate_gate {expression inputs} {
  set unknown {}
  foreach {pin level} $inputs {
    if {$level eq "x"} {
      lappend unknown $pin
    } else {
      set value($pin) $level
    }
  }
  set results {}
  for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
    set bit 0
    foreach pin $unknown {
      set value($pin) [expr {($combination >> $bit) & 1}]
      incr bit
    }
    lappend results [expr {[expr $expression] ? 1 : 0}]
  }
  set results [lsort -unique $results]
  expr {[llength $results] == 1 ? [lindex $results 0] : "x"}
}

proc is_flop {master} {
  regexp {^(SDF|DFF|ASYNC_DFF)} $master
}

proc is_latch {master} {
  regexp {^(DLL|DHL)} $master
}

# How a net gets its value in shift, read from the layout once per net
proc net_plan {net} {
  global plans
  set name [$net getName]
  if {[info exists plans($name)]} {
    return $name
  }
  set plan {constant x}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port [$bterm getName]
    if {$port eq "test_mode" || $port eq "scan_en"} {
      set plan {constant 1}
    } else {
      set plan [list port $port]
    }
  }
  set plans($name) $plan
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $master]} {
      set plan [list flop [$inst getName] [expr {$pin eq "QN"}]]
    } elseif {[is_latch $master]} {
      # A lockup latch holds the launching flop's bit for the half cycle, so in a cycle model it passes D.
      set plan [list latch [net_plan [[$inst findITerm D] getNet]]]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set input_net [$input getNet]
        lappend inputs [[$input getMTerm] getName] [expr {$input_net eq "NULL" ? "" : [net_plan $input_net]}]
      }
      set plan [list gate [cell_function $master $pin] $inputs]
    }
  }
  set plans($name) $plan
  return $name
}

# Value 0, 1 or x of a planned net in the current cycle; flops from 'state', scan_in bits from 'scan_bits'
proc net_value {name} {
  global plans state scan_bits cycle_values
  if {$name eq ""} {
    return x
  }
  if {[info exists cycle_values($name)]} {
    return $cycle_values($name)
  }
  set plan $plans($name)
  switch -- [lindex $plan 0] {
    constant {
      set result [lindex $plan 1]
    }
    port {
      set port [lindex $plan 1]
      set result [expr {[info exists scan_bits($port)] ? $scan_bits($port) : "x"}]
    }
    flop {
      lassign $plan kind inst inverted
      set result [expr {[info exists state($inst)] ? $state($inst) : "x"}]
      if {$inverted && $result ne "x"} {
        set result [expr {1 - $result}]
      }
    }
    latch {
      set result [net_value [lindex $plan 1]]
    }
    gate {
      set inputs {}
      foreach {pin source} [lindex $plan 2] {
        lappend inputs $pin [net_value $source]
      }
      set result [evaluate_gate [lindex $plan 1] $inputs]
    }
  }
  set cycle_values($name) $result
  return $result
}

# Flops whose outputs reach a net through gates and latches, walking back from it
proc flops_behind {net} {
  set found {}
  set seen [dict create]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $master]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          if {[is_latch $master] && [[$input getMTerm] getName] ne "D"} continue
          if {[[$input getMTerm] getSigType] eq "CLOCK"} continue
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Planned scan input of a chain flop, after checking that its scan enable is 1 in shift
proc scan_input_plan {inst} {
  global cycle_values
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    error "[$inst getName] on a chain is not a scan flop"
  }
  array unset cycle_values
  if {[$enable getNet] eq "NULL" || [net_value [net_plan [$enable getNet]]] ne "1"} {
    error "scan enable of [$inst getName] is not 1 in shift"
  }
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq "NULL"} {
    return ""
  }
  net_plan [$scan_input getNet]
}

run_check scan_shift {
  load_layout
  load_liberty
  set chain_count [check_argument CHECK_SCAN_CHAINS 16]
  expr {srand([check_argument CHECK_SCAN_SEED 1])}
  set block [ord::get_db_block]

  # Chains by their flops, found backwards from each scan output through the scan inputs
  set lengths {}
  set on_chains [dict create]
  set failures {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$out_port eq "NULL" || $in_port eq "NULL" || [$out_port getNet] eq "NULL"} {
      error "chain $chain has no scan_in or scan_out port with a net"
    }
    set members {}
    set frontier [flops_behind [$out_port getNet]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach inst $frontier {
        if {[dict exists $on_chains [$inst getName]]} {
          if {[dict get $on_chains [$inst getName]] != $chain} {
            lappend failures "chain $chain runs into chain [dict get $on_chains [$inst getName]] at [$inst getName]"
          }
          continue
        }
        dict set on_chains [$inst getName] $chain
        lappend members $inst
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
          lappend next {*}[flops_behind [$scan_input getNet]]
        }
      }
      set frontier $next
    }
    lappend lengths [llength $members]
    set chain_members($chain) $members
  }

  # Shift a random pattern through each chain
  foreach chain [lsort -integer [array names chain_members]] {
    set members $chain_members($chain)
    set length [llength $members]
    set in_name "scan_in\[$chain\]"
    set out_plan [net_plan [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set sources {}
    foreach inst $members {
      lappend sources [$inst getName] [scan_input_plan $inst]
    }
    array unset state
    set pattern {}
    set observed {}
    for {set cycle 0} {$cycle < $length + 64} {incr cycle} {
      lappend pattern [expr {int(rand() * 2)}]
      array unset cycle_values
      array unset scan_bits
      set scan_bits($in_name) [lindex $pattern end]
      lappend observed [net_value $out_plan]
      set next_state {}
      foreach {name source} $sources {
        lappend next_state $name [net_value $source]
      }
      foreach {name level} $next_state {
        set state($name) $level
      }
    }
    set inversion [lindex $observed $length]
    if {$inversion eq "x"} {
      lappend failures "chain $chain gives an unknown bit after $length cycles"
      continue
    }
    set inversion [expr {$inversion ^ [lindex $pattern 0]}]
    for {set cycle $length} {$cycle < $length + 64} {incr cycle} {
      set expected [expr {[lindex $pattern [expr {$cycle - $length}]] ^ $inversion}]
      if {[lindex $observed $cycle] ne $expected} {
        lappend failures "chain $chain: bit [expr {$cycle - $length}] of the pattern came out as [lindex $observed $cycle]"
        break
      }
    }
  }

  # Every scan flop on exactly one chain, chains balanced
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $on_chains [$inst getName]]} {
        if {[llength $failures] < 20} {
          lappend failures "scan flop [$inst getName] is on no chain"
        }
      }
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    lappend failures "chains from $shortest to $longest flops long"
  }

  foreach failure [lrange $failures 0 19] {
    puts "miss: $failure"
  }
  check_result scan_shift [expr {[llength $failures] == 0}] \
    "[llength $lengths] chains of $shortest to $longest flops, [dict size $on_chains] of $scan_flops scan flops, [llength $failures] misses"
}

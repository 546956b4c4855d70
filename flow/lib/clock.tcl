# Clock tree procedures: controller placement, SRAM clock pins around the tree builder, leaf nets and arrivals

# Cells of a clock controller: those under its name, and the unnamed logic that synthesis left between them. A cell
# joins when at least half of its signal nets of eight pins or fewer already touch a member, and cells that keep a
# module's name in theirs stay with that module.
proc controller_cells {prefix} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set touched {}
    foreach inst [dict values $members] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
    }
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $members [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
      if {[string first . [$inst getName]] >= 0} continue
      set local 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
        if {[dict exists $touched [$net getName]]} {
          incr local
        } else {
          incr outside
        }
      }
      if {$local > 0 && $local >= $outside} {
        dict set members [$inst getName] $inst
        incr joined
      }
    }
    if {$joined == 0} break
  }
  dict values $members
}

# Move a clock controller's cells next to its clock pin, the given distance into the die along inward
# (left, right, up or down), for the legalizer to spread
proc place_controller {prefix port inward distance} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [dict get {left {-1 0} right {1 0} up {0 1} down {0 -1}} $inward] step_x step_y
  set x [expr {$x + $step_x * [to_dbu $distance]}]
  set y [expr {$y + $step_y * [to_dbu $distance]}]
  set moved 0
  foreach inst [controller_cells $prefix] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "clock: $moved cells of $prefix moved beside $port"
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Take every SRAM clock pin off its net and return {instance driver_instance driver_pin} for each, so that the
# tree builder sees registers alone
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lappend detached [list [$inst getName] [[$driver getInst] getName] [[$driver getMTerm] getName]]
    $pin disconnect
  }
  puts "clock: [llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

proc is_tree_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Nets of a tree that drive register clock pins, reached from a root net through buffers only, so that no clock
# gate's output is taken
proc leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
          incr registers
        } elseif {[is_tree_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "net [$net getName] has no driver"
}

# Hang each SRAM clock pin on the nearest leaf net of the tree behind its old driver, so that the SRAM is clocked
# with the registers around it. The tree builder sized that leaf's buffer for registers alone; an SRAM clock pin
# (25 fF on the 256x64 arrays) on a BUFx6f leaf gave 58 ps at the buffer and 61 ps at its registers at TT (whole run
# signoff_04), so the leaf's driver is swapped for leaf_cell. Each leaf takes one SRAM at most: two covariance SRAMs on
# one leaf stretched it over 100 um and broke the clock slew limit at TT (whole run signoff_14, run cts_06).
# An SRAM whose nearest free leaf lies farther than reach gets a leaf_cell of its own beside its clock pin, fed from
# the net that feeds its nearest leaf. The nearest free leaf of one covariance SRAM was 57 um away, and that wire and
# pin on a leaf of 38 registers gave them 60.4 ps at TT (whole run signoff_18).
proc attach_macro_clocks {detached leaf_cell reach} {
  set leaf_master [[ord::get_db] findMaster $leaf_cell]
  if {$leaf_master eq "NULL"} {
    error "no cell $leaf_cell"
  }
  set block [ord::get_db_block]
  set leaves_of {}
  set taken {}
  foreach entry $detached {
    lassign $entry name driver_name driver_pin
    set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    if {![dict exists $leaves_of $driver_name]} {
      dict set leaves_of $driver_name [leaf_nets $root]
    }
    set inst [$block findInst $name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance Inf
    set nearest ""
    set nearest_distance Inf
    foreach net [dict get $leaves_of $driver_name] {
      lassign [driver_location $net] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      if {[dict exists $taken [$net getName]]} continue
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "no leaf net behind $driver_name for $name"
    }
    if {$best eq "" || $best_distance > [to_dbu $reach]} {
      own_macro_leaf $inst $nearest $leaf_master $x $y
      continue
    }
    [$inst findITerm clk] connect $best
    dict set taken [$best getName] 1
    set leaf_driver ""
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    set old_cell [[$leaf_driver getMaster] getName]
    if {$old_cell ne $leaf_cell && ![$leaf_driver swapMaster $leaf_master]} {
      error "[$leaf_driver getName] could not take $leaf_cell"
    }
    puts [format "clock: %s on %s, driver %.1f um away, %s for %s" $name [$best getName] \
      [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $leaf_cell $old_cell]
  }
}

# A leaf buffer for one SRAM clock pin at (x, y), fed from the net that feeds the leaf nearest to it
proc own_macro_leaf {inst nearest leaf_master x y} {
  set block [ord::get_db_block]
  set feed ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set feed [$input getNet]
        }
      }
    }
  }
  if {$feed eq ""} {
    error "no net feeds [$nearest getName]"
  }
  set index [llength [$block getInsts]]
  while {[$block findInst clkbuf_macro_$index] ne "NULL" || [$block findNet clknet_macro_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  [$inst findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on its own %s, fed from %s" [$inst getName] [$leaf_master getName] [$feed getName]]
}

# Take out every tree buffer between a clock port and the controller beside it, and put one port buffer in their
# place. The tree builder balances the controller's own flops against the whole domain, which puts them some 350 ps
# after the pulse gate that they enable, so they are clocked from the pin's buffer, as the gate is.
proc unbuffer_port_net {port buffer_cell location} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffers {}
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {$current ne $net} {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $buffers {
    set output_nets {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend output_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    foreach output_net $output_nets {
      odb::dbNet_destroy $output_net
    }
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -location $location \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
  puts "clock: [llength $buffers] buffers taken off $port, [llength $sinks] pins behind one port buffer"
}

# Rising arrival in ps of a clock at a register clock pin, at one corner
proc corner_arrival {pin_name clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner [get_pins $pin_name]
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late] && $late ne "---"} {
      return $late
    }
  }
  error "no arrival of $clock at $pin_name"
}

# Mean insertion of a controller's domain in ps at one corner, measured as the project's clock checks do
# (flow/checks): nominal delays, the controller's mux held on its functional input, and the rising arrival at every
# register behind it
proc domain_insertion {prefix clock corner} {
  unset_timing_derate
  catch {unset_case_analysis [get_ports test_mode]}
  set mux [controller_mux $prefix]
  set_case_analysis 1 [get_pins [$mux getName]/A2]
  set_case_analysis 0 [get_pins [$mux getName]/B2]
  set pins [registers_behind [controller_output $prefix]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $clock $corner]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  unset_case_analysis [get_pins [$mux getName]/A2]
  unset_case_analysis [get_pins [$mux getName]/B2]
  puts [format "clock: %s insertion %.1f ps mean at %s over %d registers" $clock $mean $corner [llength $pins]]
  return $mean
}

# Delay the whole domain at its root, one buffer at a time behind the controller's mux, until the mean insertion on
# placement estimates is within half a buffer of the aim. The constraints must be read again afterwards, since the
# derates are lifted.
proc raise_insertion {prefix clock corner aim cell} {
  set mux [controller_mux $prefix]
  lassign [$mux getLocation] x y
  set location [list [microns $x] [microns $y]]
  set step 20.0
  set mean [domain_insertion $prefix $clock $corner]
  for {set added 0} {$added < 12 && $mean < $aim - $step / 2} {incr added} {
    insert_buffer -net [get_nets [[controller_output $prefix] getName]] -buffer_cell $cell -location $location \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay
    estimate_parasitics -placement
    set before $mean
    set mean [domain_insertion $prefix $clock $corner]
    set step [expr {$mean - $before}]
  }
  puts "clock: $added root delay buffers added to $clock"
}

# Each port's own buffer and the net between them, kept from later repair. Timing repair can otherwise take a port
# buffer out and hang logic on the port itself, as it did to test_domain[0] in build so10.
proc keep_port_buffers {buffer_cell} {
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {[[$buffer getMaster] getName] ne $buffer_cell} continue
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
  }
  puts "clock: $kept port buffers and their port nets kept from repair"
}

# Leaf buffers into the placement regions of their registers. The legalizer keeps every cell that belongs to no group
# out of the placement regions, so a leaf buffer that the tree builder put among a template channel's registers was
# moved out of the channel, into the gap between a column's SRAMs, above the channel or onto the far side of an SRAM
# column, up to 22 um from its registers, which were then clocked late (run cts_05). Each buffer that drives more of
# one group's register clock pins than of any other joins that group, at the mean location of those pins, for the
# legalizer to place inside the region.
proc hold_leaf_buffers_in_regions {} {
  set joined 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      set nets [dict create]
      foreach inst [$group getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          dict set nets [[$pin getNet] getName] [$pin getNet]
        }
      }
      foreach net [dict values $nets] {
        set driver ""
        set inside 0
        set outside 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal]} {
            set driver $inst
          } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq [$group getName]} {
            incr inside
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
          } else {
            incr outside
          }
        }
        if {$driver eq "" || ![is_tree_buffer $driver] || [$driver getGroup] ne "NULL" || $inside <= $outside} {
          continue
        }
        $group addInst $driver
        $driver setLocation [expr {$sum_x / $inside}] [expr {$sum_y / $inside}]
        $driver setPlacementStatus PLACED
        incr joined
      }
    }
  }
  puts "clock: $joined leaf buffers joined the placement regions of their registers"
}

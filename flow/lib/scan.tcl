# Scan insertion by database edits: flop swap after the floorplan, stitching by location after a first placement

# Net of a port, made if the port has none yet
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each plain rising-edge flop by the scan flop of the same drive and flavour, data and clock kept,
# scan enable joined to the port, in the placement group of the flop it replaces. Flops that match an excluded
# pattern keep their cell.
proc swap_scan_flops {enable_port excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
    set name [$inst getName]
    if {[matches_any $name $excluded]} {
      incr kept
      continue
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept kept out of the chains"
  return $swapped
}

# Domain of each scan flop, by the clocks of the loaded constraints
proc scan_flops_by_clock {} {
  set found {}
  set seen {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -clock $name -cells] {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      dict lappend found $name $inst
    }
  }
  return $found
}

# A snake through bands of the die: up the band in x, back in the next
proc snake_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The gate cell that drives an output port's net, made and joined if the port has none
proc output_gate {net gate_cell} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $gate_cell} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] "scan_out_gate_[$net getName]"]
  [$gate findITerm Y] connect $net
  return $gate
}

# A tie cell whose net has no load left goes with it
proc remove_idle_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
  }
}

proc place_beside {new anchor} {
  lassign [$anchor getLocation] x y
  $new setLocation $x $y
  $new setPlacementStatus PLACED
}

# Stitch the scan flops into equal chains. Domains follow each other along one snake, and a lockup latch on the
# launching clock sits wherever a chain passes from one tree to another. Each chain output is gated by test_mode.
# Synchronizer stages were never swapped, so no chain can start or end on one.
proc stitch_scan_chains {chain_count domains lockup_cell gate_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [expr {[[$block getDieArea] dy] / 40}]

  set order {}
  set domain_of {}
  dict for {clock insts} $domains {
    foreach inst [snake_order $insts $band] {
      lappend order $inst
      dict set domain_of [$inst getName] $clock
    }
  }
  set total [llength $order]
  set test_mode [port_net test_mode]

  set start 0
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_inst ""
    foreach inst $members {
      if {$previous_inst ne "" && [dict get $domain_of [$previous_inst getName]] ne [dict get $domain_of [$inst getName]]} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${chain}_$lockups"]
        set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_out
        place_beside $latch $previous_inst
        set previous_net $latch_out
        incr lockups
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_inst $inst
    }

    # Output gate: the RTL's test_mode gate on the port takes the chain's end, else a new gate is added
    set out_net [port_net "scan_out\[$chain\]"]
    set gate [output_gate $out_net $gate_cell]
    set gate_input [$gate findITerm A]
    set old_net [$gate_input getNet]
    if {$old_net ne "NULL"} {
      $gate_input disconnect
      remove_idle_tie $old_net
    }
    $gate_input connect $previous_net
    if {[$gate getPlacementStatus] eq "NONE"} {
      [$gate findITerm B] connect $test_mode
      place_beside $gate $previous_inst
    }
    puts "scan: chain $chain has $length flops"
  }
  puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
}

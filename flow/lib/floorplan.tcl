# Floorplan procedures: sizes from the netlist, macros by query, pins along edges

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Cell and macro areas of the linked netlist, in um2
proc netlist_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

# Round up to a whole number of steps
proc round_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Macros of one master whose names match, sorted by name, leaving out those already placed
proc find_macros {name_pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    if {![string match $name_pattern [$inst getName]]} continue
    lappend found $inst
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

# A column of macros from the bottom up, each fixed where it lands
proc place_column {insts x y orientation gap} {
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $gap}]
  }
  return $y
}

# Routing obstruction over a box in um on each routing layer
proc block_routing {x1 y1 x2 y2} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create [ord::get_db_block] $layer [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  }
}

# Ports by pattern, in the order given, each bus in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# The routing track of a layer nearest to a coordinate in um, across the layer's preferred direction
proc nearest_track {layer_name value vertical} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set target [to_dbu $value]
  set index [lsearch -sorted -integer -bisect $tracks $target]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} {
    set best $next
  }
  microns $best
}

# Pins spread evenly along a straight edge from one point to another, alternating between the given layers.
# Each pin runs the given length into the die from the edge, along inward, one of left, right, up or down, and is
# centred on a track of its layer, since the router takes the upper layers on their tracks alone.
proc place_pins_along {names x1 y1 x2 y2 layers inward {length 0.4}} {
  lassign [dict get {left {-1 0} right {1 0} up {0 1} down {0 -1}} $inward] step_x step_y
  set count [llength $names]
  set index 0
  foreach name $names {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x1 + ($x2 - $x1) * $share + $step_x * $length / 2.0}]
    set y [expr {$y1 + ($y2 - $y1) * $share + $step_y * $length / 2.0}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set layer_width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    if {$step_x != 0} {
      set size [list $length $layer_width]
      set y [nearest_track $layer $y 0]
    } else {
      set size [list $layer_width $length]
      set x [nearest_track $layer $x 1]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

# An inclusive placement region over a box in um, holding the cells whose names match; other cells may enter it too
proc hold_in_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: region $name matches no cell"
  }
  puts "floorplan: region $name, [format {%.2f %.2f %.2f %.2f} {*}$box] um, holds $count cells"
}

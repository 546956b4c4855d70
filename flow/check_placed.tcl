# Holds a placed DEF to the floorplan and scan targets: utilization over the L, keep-outs, pin sides and
# layers, macro orientation, template bank registers in their channels, scan chains and routing layers. Exits 1
# on any miss.

source flow/lobelia_vio/setup.tcl
source flow/lib/platform.tcl
read_kit_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc um {value} {
  expr {double($value) / $::unit}
}

proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

proc pass {text} {
  puts "PASS  $text"
}

# Outline: the die is an L whose notch takes the upper right corner
# The die's corners come from the DEF text, since this database hands the polygon to Tcl as a pointer.
set source [open $::env(CHECK_DEF)]
regexp {DIEAREA ([^;]*);} [read $source] -> corners
close $source
set die [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $corners]
set die [lmap point $die { string trim $point "() " }]
set width 0
set height 0
foreach point $die {
  lassign $point x y
  set width [expr {max($width, $x)}]
  set height [expr {max($height, $y)}]
}
set notch_x $width
set notch_y $height
foreach point $die {
  lassign $point x y
  if {$x > 0 && $x < $width} {
    set notch_x $x
  }
  if {$y > 0 && $y < $height} {
    set notch_y $y
  }
}
set notch_width [expr {[um $width] - [um $notch_x]}]
set notch_height [expr {[um $height] - [um $notch_y]}]
lassign $die_size frozen_width frozen_height
lassign $notch_size frozen_notch_width frozen_notch_height
if {[llength $die] != 6 || abs([um $width] - $frozen_width) > 0.005 || abs([um $height] - $frozen_height) > 0.005
    || abs($notch_width - $frozen_notch_width) > 0.005 || abs($notch_height - $frozen_notch_height) > 0.005} {
  miss "outline: die [llength $die] corners, box [format %.2f [um $width]] x [format %.2f [um $height]] um, notch [format %.2f $notch_width] x [format %.2f $notch_height] um, not the frozen outline"
} else {
  pass "outline: L of [format %.2f [um $width]] x [format %.2f [um $height]] um, notch [format %.2f $notch_width] x [format %.2f $notch_height] um, as frozen"
}

proc in_notch {x y} {
  expr {$x > $::notch_x && $y > $::notch_y}
}

# Utilization over the L-shaped core: cells, taps and macros over the core's box less the notch
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {$width - $notch_x}]] * [um [expr {$height - $notch_y}]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization < $core_utilization - 0.03 || $utilization > 0.70} {
  miss "utilization [format %.1f [expr {100 * $utilization}]]% over the L-shaped core, outside [expr {100 * $core_utilization - 3}]% to 70%"
} else {
  pass "utilization [format %.1f [expr {100 * $utilization}]]% over the L-shaped core ([format %.0f $cell_area] um2 cells, [format %.0f $macro_area] um2 macros, [format %.0f $core_area] um2 core)"
}

# Keep-outs: nothing in the notch, no cell inside a macro's halo, routing blocked over the notch
set intruders {}
set halo [expr {round($macro_halo * $unit)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMax] [$box yMax]]} {
    lappend intruders [$inst getName]
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo + 1}]
  set y1 [expr {[$box yMin] - $halo + 1}]
  set x2 [expr {[$box xMax] + $halo - 1}]
  set y2 [expr {[$box yMax] + $halo - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
set notch_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    lappend notch_blocked [[$box getTechLayer] getName]
  }
}
if {[llength $intruders]} {
  miss "keep-outs: [llength $intruders] cells in the notch or a macro halo, such as [lrange $intruders 0 2]"
} elseif {[llength [lsort -unique $notch_blocked]] < 9} {
  miss "keep-outs: routing blocked over the notch on [llength [lsort -unique $notch_blocked]] layers, not all 9"
} else {
  pass "keep-outs: nothing in the notch or within $macro_halo um of a macro, routing blocked over the notch"
}

# Pin sides and layers
set wrong {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == 0} {
        set edge left
        set layers $layers_left
      } elseif {[$box yMin] == 0} {
        set edge bottom
        set layers $layers_bottom
      } elseif {[$box xMax] == $notch_x && $y >= $notch_y} {
        set edge notch
        set layers $layers_left
      } elseif {[$box yMax] == $notch_y && $x >= $notch_x} {
        set edge notch
        set layers $layers_bottom
      } else {
        set edge none
        set layers {}
      }
      set expected none
      foreach {side patterns} [list left $pins_left bottom $pins_bottom notch $pins_notch] {
        foreach pattern $patterns {
          if {[string match [string map {[ {\[} ] {\]}} $pattern] $name]} {
            set expected $side
          }
        }
      }
      if {$edge ne $expected || $layer ni $layers} {
        lappend wrong "$name ($edge $layer, wanted $expected)"
      }
    }
  }
}
if {[llength $wrong]} {
  miss "pins: [llength $wrong] off their edge or layer, such as [lrange $wrong 0 2]"
} else {
  pass "pins: every signal port on its edge and layer"
}

# Macro orientation: no turned macro, and the pin edge faces a channel free of other macros
set blocked {}
foreach macro $macros {
  set orientation [$macro getOrient]
  set box [$macro getBBox]
  if {$orientation ni {R0 MX MY R180}} {
    lappend blocked "[$macro getName] turned $orientation"
    continue
  }
  if {$orientation in {R0 MX}} {
    set x1 [expr {[$box xMin] - round($macro_pin_channel * $unit)}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + round($macro_pin_channel * $unit)}]
  }
  if {$x1 < 0 || $x2 > $width || ([in_notch $x2 [$box yMax]] && $x2 > $notch_x)} {
    lappend blocked "[$macro getName] faces the die edge"
    continue
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    if {[$near xMax] > $x1 && [$near xMin] < $x2 && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} {
      lappend blocked "[$macro getName] faces [$other getName]"
    }
  }
}
if {[llength $macros] != 21 || [llength $blocked]} {
  miss "macros: [llength $macros] placed, [llength $blocked] without a channel at their pins, such as [lrange $blocked 0 1]"
} else {
  pass "macros: 21 placed, each with a $macro_pin_channel um channel in front of its pins"
}

# Macro sides: the pin edge faces the macro's own logic, judged by the mean x of the cells on its signal pins' nets
set backwards {}
set nearest_margin Inf
foreach macro $macros {
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "clk" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      set sum [expr {$sum + $x}]
      incr count
    }
  }
  if {$count == 0} {
    lappend backwards "[$macro getName] has no cell on its signal pins"
    continue
  }
  # Positive when the logic lies on the pin side of the macro's centre
  set margin [expr {($sum / $count - $centre) * ([$macro getOrient] in {R0 MX} ? -1 : 1)}]
  set nearest_margin [expr {min($nearest_margin, $margin)}]
  if {$margin <= 0} {
    lappend backwards "[$macro getName] ([format %.1f [um $margin]] um)"
  }
}
if {[llength $backwards]} {
  miss "macro sides: [llength $backwards] with their pins away from their own logic, such as [lrange $backwards 0 1]"
} else {
  pass "macro sides: every macro's pins face its own logic, nearest by [format %.1f [um $nearest_margin]] um from the centre"
}

# Template channels: each template column's bank registers lie in the channel that its pins face, between its pin
# edge and the next macro, no higher than the column
set strays {}
set held 0
for {set column 0} {$column < 4} {incr column} {
  set members {}
  foreach macro $macros {
    if {[string match [format $template_bank_macros $column] [$macro getName]]} {
      lappend members $macro
    }
  }
  if {[llength $members] != 2} {
    lappend strays "column $column has [llength $members] macros"
    continue
  }
  set box [[lindex $members 0] getBBox]
  set y1 [$core yMin]
  set y2 0
  foreach macro $members {
    set y2 [expr {max($y2, [[$macro getBBox] yMax])}]
  }
  if {[[lindex $members 0] getOrient] in {R0 MX}} {
    set x2 [$box xMin]
    set x1 [$core xMin]
    foreach other $macros {
      set near [$other getBBox]
      if {[$near xMax] <= $x2 && [$near xMax] > $x1 && [$near yMax] > $y1 && [$near yMin] < $y2} {
        set x1 [$near xMax]
      }
    }
  } else {
    set x1 [$box xMax]
    set x2 [$core xMax]
    foreach other $macros {
      set near [$other getBBox]
      if {[$near xMin] >= $x1 && [$near xMin] < $x2 && [$near yMax] > $y1 && [$near yMin] < $y2} {
        set x2 [$near xMin]
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![string match [format $template_bank_registers $column] [$inst getName]]} continue
    incr count
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 || [$cell xMax] > $x2 || [$cell yMin] < $y1 || [$cell yMax] > $y2} {
      lappend strays "[$inst getName] of column $column at ([format %.1f [um [$cell xMin]]], [format %.1f [um [$cell yMin]]])"
    }
  }
  if {$count == 0} {
    lappend strays "column $column has no bank register"
  }
  incr held $count
}
if {[llength $strays]} {
  miss "template channels: [llength $strays] bank registers outside their column's channel, such as [lrange $strays 0 1]"
} else {
  pass "template channels: all $held bank registers of the four template columns in their own channels"
}

# Scan chains, traced from each scan input through buffers, flops and lockup latches to its output gate

# The chain elements that a net reaches through buffers and inverters alone
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $cell]) || ($pin eq "D" && [string match DLL* $cell])} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set lengths {}
set ends {}
set forks 0
set unchained 0
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set count 0
  set last ""
  while {$net ne "NULL" && $count <= 100000} {
    set loads [chain_loads $net]
    if {[llength $loads] > 1} {
      incr forks
    }
    set net "NULL"
    foreach inst [lrange $loads 0 0] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr count
        dict set chained [$inst getName] 1
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } else {
        set net [[$inst findITerm Q] getNet]
      }
    }
  }
  lappend lengths $count
  lappend ends $last
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set bad_ends {}
foreach name $ends {
  if {[string match *u_sync*.stage* $name]} {
    lappend bad_ends $name
  }
}
if {$shortest == 0 || $longest - $shortest > 1 || $unchained || $forks || [llength $bad_ends]} {
  miss "scan: chains of $shortest to $longest flops, $unchained scan flops in no chain, $forks forks, [llength $bad_ends] chains ending on a synchronizer"
} else {
  pass "scan: $scan_chains chains of $shortest to $longest flops, every scan flop chained, none ending on a synchronizer"
}

# Routing layers: pins and any signal wiring within the signal layers, supplies alone above them
lassign [split $signal_layers -] lowest highest
set top [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top} {
        lappend high [$net getName]
        break
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend high [$port getName]
      }
    }
  }
}
if {[llength $high]} {
  miss "routing layers: [llength $high] signal nets or pins above $highest, such as [lrange $high 0 2]"
} else {
  pass "routing layers: signals and pins on $highest and below"
}

if {$misses} {
  puts "placed design: $misses checks missed"
  exit 1
}
puts "placed design: all checks passed"

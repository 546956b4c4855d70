# Hand-off abstract and netlists of the routed block
#   VIEW_DIR  folder of the views

set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
source flow/lib/platform.tcl
source flow/lobelia_vio/setup.tcl
source flow/views/outline.tcl

load_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Netlists
# One with every cell and the supply connections, for LVS and power, and one with the fill, decap and tap cells
# taken out, for timing and simulation
write_verilog -include_pwr_gnd $view_dir/${design_top}_pg.v
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $view_dir/$design_top.v
puts "views: netlists written, [llength $physical_only] physical-only cells left out of the plain one"

# Outline
lassign [die_outline $build_dir/final.def] width height inner_x inner_y
set outline [list [list 0 0 $width $inner_y] [list 0 $inner_y $inner_x $height]]

# Boxes of one list that lie outside every box of another, as rectangles: the region is cut into horizontal
# slabs at every edge of a cut, and the runs between cuts in each slab are merged with the same runs above.
proc subtract_boxes {boxes cuts} {
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set inside {}
    set edges [list $y1 $y2]
    foreach cut $cuts {
      lassign $cut cx1 cy1 cx2 cy2
      if {$cx2 <= $x1 || $cx1 >= $x2 || $cy2 <= $y1 || $cy1 >= $y2} continue
      lappend inside [list [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}] [expr {min($cx2, $x2)}] [expr {min($cy2, $y2)}]]
      lappend edges [expr {max($cy1, $y1)}] [expr {min($cy2, $y2)}]
    }
    set edges [lsort -integer -unique $edges]
    set open {}
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
      set low [lindex $edges $index]
      set high [lindex $edges $index+1]
      set blocked {}
      foreach cut $inside {
        lassign $cut cx1 cy1 cx2 cy2
        if {$cy1 < $high && $cy2 > $low} {
          lappend blocked [list $cx1 $cx2]
        }
      }
      set runs {}
      set x $x1
      foreach span [lsort -integer -index 0 $blocked] {
        lassign $span start end
        if {$start > $x} {
          lappend runs [list $x $start]
        }
        set x [expr {max($x, $end)}]
      }
      if {$x < $x2} {
        lappend runs [list $x $x2]
      }
      set still_open {}
      foreach run $runs {
        if {[dict exists $open $run]} {
          dict set still_open $run [dict get $open $run]
        } else {
          dict set still_open $run $low
        }
      }
      dict for {run start} $open {
        if {![dict exists $still_open $run]} {
          lappend result [list [lindex $run 0] $start [lindex $run 1] $low]
        }
      }
      set open $still_open
    }
    dict for {run start} $open {
      lappend result [list [lindex $run 0] $start [lindex $run 1] $y2]
    }
  }
  return $result
}

proc rect_lines {boxes indent} {
  lmap box $boxes {
    lassign $box x1 y1 x2 y2
    format "%sRECT %s %s %s %s ;" $indent [um $x1] [um $y1] [um $x2] [um $y2]
  }
}

# Signal pins
# Each keeps its shapes. The obstruction on its layer stays a track and the wide-metal spacing away, because the
# router keeps that spacing from an obstruction as wide as the block.
set pin_text {}
set pin_cuts {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set clearance [expr {[[$box getTechLayer] getPitch] + [[$box getTechLayer] getSpacing $width $width]}]
      dict lappend pin_cuts $layer [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  if {![dict size $shapes]} {
    error "port [$bterm getName] has no pin shape"
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  lappend pin_text "  PIN [$bterm getName]" "    DIRECTION $direction ;" "    USE [$bterm getSigType] ;" "    PORT"
  dict for {layer boxes} $shapes {
    lappend pin_text "      LAYER $layer ;" {*}[rect_lines $boxes "        "]
  }
  lappend pin_text "    END" "  END [$bterm getName]"
}

# Supply pins at the feed points
# The floorplan writes the points where the SoC's bumps meet the M9 mesh. Each becomes a square of the line's
# width on its line, so that the SoC's grid lands on the block's mesh where the sign-off drop was measured.
set channel [open $build_dir/power_sources.toml]
set sources [read $channel]
close $channel
set grid_shapes {}
set feed_cuts {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lines {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend grid_shapes $layer $shape
      if {$layer eq "M9"} {
        lappend lines $shape
      }
    }
  }
  if {![regexp "sources.$net_name = \\\[(\[^\n\]*)\\\]" $sources -> list_text]} {
    error "no feed points of $net_name in $build_dir/power_sources.toml"
  }
  set squares {}
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $list_text] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach line $lines {
      lassign $line x1 y1 x2 y2
      if {$layer eq "M9" && $x > $x1 && $x < $x2 && $y >= $y1 && $y <= $y2} {
        set half [expr {($x2 - $x1) / 2}]
        lappend squares [list $x1 [expr {max($y1, $y - $half)}] $x2 [expr {min($y2, $y + $half)}]]
        set found 1
        break
      }
    }
    if {!$found} {
      error "the $net_name feed point at [um $x], [um $y] on $layer lies on no M9 line of $net_name"
    }
  }
  lappend feed_cuts {*}$squares
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  lappend pin_text "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;" \
    {*}[rect_lines $squares "        "] "    END" "  END $net_name"
  puts "views: [llength $squares] feed points of $net_name"
}

# Obstructions
# M1 to M7, the signal layers, are blocked over the L alone, so that the aggregator can route in the notch. M8 and
# M9 are blocked where the mesh runs, which leaves the rest of those layers to the SoC.
set obstruction_text {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set cuts [expr {[dict exists $pin_cuts $layer] ? [dict get $pin_cuts $layer] : {}}]
  lappend obstruction_text "    LAYER $layer ;" {*}[rect_lines [subtract_boxes $outline $cuts] "      "]
}
foreach layer {M8 M9} {
  set cuts [expr {$layer eq "M9" ? $feed_cuts : {}}]
  lappend obstruction_text "    LAYER $layer ;" {*}[rect_lines [subtract_boxes [dict get $grid_shapes $layer] $cuts] "      "]
}

# The kit's technology defines no overlap layer, so the size is the bounding box.
set channel [open $view_dir/$design_top.lef w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $channel "MACRO $design_top"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $design_top 0 0 ;"
puts $channel "  SIZE [um $width] BY [um $height] ;"
puts $channel "  SYMMETRY X Y ;"
puts $channel [join $pin_text \n]
puts $channel "  OBS"
puts $channel [join $obstruction_text \n]
puts $channel "  END"
puts $channel "END $design_top\n"
puts $channel "END LIBRARY"
close $channel
puts "views: abstract of [um $width] x [um $height] um with the notch above ([um $inner_x], [um $inner_y]) written"

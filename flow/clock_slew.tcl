# Clock pin slew of the final layout at one corner, on its extracted parasitics; fails above the block's limit

set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/lobelia_vio/setup.tcl

read_kit_views $clock_pin_slew_corner
load_stage final
set_wire_values
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $design_sdc

# Register clock pins alone, as sign-off judges them; SRAM clock pins are the macros' own
set rows {}
set over 0
foreach pin [all_registers -clock_pins] {
  set inst [[[ord::get_db_block] findITerm [get_full_name $pin]] getInst]
  if {[[$inst getMaster] isBlock]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend rows [list $slew [get_full_name $pin]]
  if {$slew > $clock_pin_slew_limit} {
    incr over
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

set report [open $build_dir/final_clock_slew.rpt w]
puts $report [format "clock pin slew at %s: worst %.1f ps at %s, %d of %d register clock pins over %s ps" \
  $clock_pin_slew_corner {*}[lindex $rows 0] $over [llength $rows] $clock_pin_slew_limit]
foreach row [lrange $rows 0 19] {
  puts $report [format "%8.1f  %s" {*}$row]
}
close $report
puts [exec head -1 $build_dir/final_clock_slew.rpt]

if {$over > 0} {
  error "$over register clock pins over $clock_pin_slew_limit ps at $clock_pin_slew_corner"
}

# Port timing of the hand-off views in one mode at one corner: the block from its abstract and timing model in a
# small top whose ports are wired straight to the block's, each interface held to the specification's port budget.
# One corner a session, so that each model's own arcs are timed, not those of the first model read.
#   VIEW_MODE    func, shift or capture
#   VIEW_CORNER  SS, TT or FF
#   VIEW_LEF     the block's abstract
#   VIEW_LIB     the mode's timing model at that corner
#   VIEW_TOP     Verilog file to write for the top
#
# Prints a line for each interface, then 'CHECK views_MODE_CORNER PASS|FAIL' with the worst margins. A budget
# missed, or a budgeted port without a setup or a hold arc against its clock, fails.

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set failures {}

# Interfaces by mode: ports, direction, clock and budget in ps, from the specification's port budgets. In shift
# every tree runs on sclk, so every port is held to 45% of its period. pix_eof is read by no logic, so it has no
# arc to check.
set pixel_ports {pix_valid pix_data[*] pix_cam[*] pix_sol pix_eol pix_sof pix_ts}
set interfaces [dict get {
  func {
    pixel {in pclk 395} imu {in fclk 555} pose_ready {in fclk 555} fabric_out {out fclk 555}
    ring_in {in rclk 4500} ring_out {out rclk 4500}
  }
  capture {
    pixel {in pclk 395} imu {in fclk 555} pose_ready {in fclk 555} fabric_out {out fclk 555}
    ring_in {in sclk 4500} ring_out {out sclk 4500}
  }
  shift {
    pixel {in sclk 4500} imu {in sclk 4500} pose_ready {in sclk 4500} fabric_out {out sclk 4500}
    ring_in {in sclk 4500} ring_out {out sclk 4500} scan_in {in sclk 4500} scan_out {out sclk 4500}
  }
} $mode]
set interface_ports [dict create pixel $pixel_ports imu {imu_valid imu_data[*]} pose_ready {pose_ready} \
  fabric_out {imu_ready pose_valid pose_data[*]} ring_in {ring_in_valid ring_in_data[*]} \
  ring_out {ring_out_valid ring_out_data[*]} scan_in {scan_in[*]} scan_out {scan_out[*]}]
set periods {pclk 986 fclk 1111 rclk 10000 sclk 10000}
set setup_uncertainty {pclk 30 fclk 33 rclk 300 sclk 300}
set hold_uncertainty 8

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster lobelia_vio]
if {$master eq "NULL"} {
  error "the abstract $::env(VIEW_LEF) holds no lobelia_vio"
}

read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(VIEW_LIB)

# Top
# The abstract's signal pins become the top's ports, buses kept whole.
set buses {}
set scalars {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set scalars [$mterm getName] $direction
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  lappend declarations "  [dict get $bus_direction $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  lappend connections ".$base\($base\)"
}
dict for {name direction} $scalars {
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
set channel [open $::env(VIEW_TOP) w]
puts $channel "module views_top ([join [concat [dict keys $buses] [dict keys $scalars]] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  lobelia_vio u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $::env(VIEW_TOP)
link_design views_top

# Block insertion
# The SoC launches and captures at the insertion that the model gives for the block's clock pin, the figure its own
# trees are balanced to, taken at the pin's slew. Each budget counts from there, late for a launch and early for a
# capture under the constraints' 5% derates, as the block's own constraints count from their reference register.
proc model_insertion {liberty_file clock slew} {
  set channel [open $liberty_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  set group [string first "timing_type : max_clock_tree_path;" $text $start]
  set next_pin [string first "pin(\"" $text [expr {$start + 1}]]
  if {$start < 0 || $group < 0 || ($next_pin >= 0 && $group > $next_pin)} {
    return ""
  }
  if {![regexp {cell_rise\((\w+)\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} \
        [string range $text $group end] -> template index values]} {
    return ""
  }
  set definition [string first "lu_table_template($template)" $text]
  if {$index eq "" && ($definition < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $definition end] -> index])} {
    return ""
  }
  set index [split $index ,]
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  set low [lindex $index $point-1]
  set high [lindex $index $point]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values $point-1] + $share * ([lindex $values $point] - [lindex $values $point-1])}
}

# Constraints
set clocks [lsort -unique [lmap {name entry} $interfaces {lindex $entry 1}]]
foreach clock $clocks {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}
set_propagated_clock [all_clocks]
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
}
# The models carry the block's own derates, so the top adds none.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

foreach clock $clocks {
  set slew [get_property [get_pins u_block/$clock] slew_max_rise]
  set insertion [model_insertion $::env(VIEW_LIB) $clock $slew]
  if {$insertion eq ""} {
    lappend failures "$clock has no insertion in the model"
    set insertion 0
  }
  dict set insertions $clock $insertion
}

foreach {name entry} $interfaces {
  lassign $entry direction clock budget
  set late [expr {1.05 * [dict get $insertions $clock]}]
  set early [expr {0.95 * [dict get $insertions $clock]}]
  set ports [get_ports [dict get $interface_ports $name]]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
    set_output_delay -clock $clock -min [expr {-$late}] $ports
  }
}

# Margins
# A port's slack is its margin against the budget. A port without a constrained path on one side has no arc there.
set worst_setup Inf
set worst_hold Inf
foreach {name entry} $interfaces {
  lassign $entry direction clock budget
  set worst {max Inf min Inf}
  set worst_port {max "" min ""}
  set missing {}
  foreach port [get_ports [dict get $interface_ports $name]] {
    set port_name [get_full_name $port]
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side [expr {$direction eq "in" ? "-from" : "-to"}] $port \
        -group_path_count 1]
      if {![llength $ends]} {
        lappend missing "$port_name ([dict get {max setup min hold} $side])"
      }
      foreach path_end $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack < [dict get $worst $side]} {
          dict set worst $side $slack
          dict set worst_port $side $port_name
        }
      }
    }
  }
  set setup [dict get $worst max]
  set hold [dict get $worst min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set verdict [expr {[llength $missing] || $setup < 0 || $hold < 0 ? "MISS" : "PASS"}]
  puts [format "%-4s %-7s %-2s %-10s %-3s %-4s budget %4d ps, insertion %5.1f ps, setup %+7.1f ps (%s), hold %+6.1f ps (%s)" \
    $verdict $mode $corner $name $direction $clock $budget [dict get $insertions $clock] $setup \
    [dict get $worst_port max] $hold [dict get $worst_port min]]
  if {[llength $missing]} {
    puts "MISS $mode $corner $name: [llength $missing] arcs against $clock missing: [join [lrange $missing 0 7] {, }]"
    lappend failures "$name: [llength $missing] arcs missing"
  }
  if {$setup < 0 || $hold < 0} {
    lappend failures "$name: budget missed"
  }
}

if {[llength $failures]} {
  puts "CHECK views_${mode}_$corner FAIL [join $failures {; }]"
  exit 1
}
puts [format "CHECK views_%s_%s PASS worst setup margin %+.1f ps, worst hold margin %+.1f ps" $mode $corner \
  $worst_setup $worst_hold]

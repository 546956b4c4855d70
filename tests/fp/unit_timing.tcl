# Worst slack of one synthesized FP32 unit, overall and into each pipeline stage's registers
set netlist $::env(FP_NETLIST)
set top $::env(FP_TOP)
set report $::env(FP_REPORT)

foreach liberty $::env(FP_LIBERTY) {
  read_liberty $liberty
}
read_verilog $netlist
link_design $top
read_sdc [file join [file dirname [info script]] fp_unit.sdc]

set channel [open $report w]
puts $channel "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $channel "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
close $channel
report_checks -path_delay max -group_path_count 1 -digits 1 > $report.paths

# Stage registers carry the stage number as the last suffix of their name, and the output stage has none.
set stage_pins [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {_([0-9])(\[[0-9]+\])?\$} $name -> stage]} {
    set stage output
  }
  dict lappend stage_pins $stage $pin
}

set channel [open $report.stages w]
foreach stage [lsort [dict keys $stage_pins]] {
  set path [lindex [find_timing_paths -path_delay max -to [dict get $stage_pins $stage]] 0]
  puts $channel "stage $stage [format %.1f [get_property $path slack]] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
close $channel

# Worst slack of one synthesized FP32 unit, named by FP_NETLIST, FP_TOP, FP_REPORT and FP_LIBERTY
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

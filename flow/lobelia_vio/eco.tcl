# Lobelia-VIO ECO steps on the routed database

# Modes in order, each in a session of its own, since constraints read later add to the earlier ones: shift (hold of
# the scan links and the sclk ports at FF), capture (the reset pins, asynchronous there, into the functional logic),
# then func, whose session also fills the rows and writes the final database.
set eco_modes {shift capture func}

# Hold margin over the flow's extraction, for sign-off's (run signoff_02 read 5.5 ps less than the tree stage's
# repair at two shift port ends)
set eco_hold_margin 15
set eco_setup_margin 10

# Slew is repaired to a target below the specification's 320 ps. On chains of hold and repair buffers, sign-off's
# extraction reads the slew up to 17% higher than the flow's (322.4 against 275.9 ps at the end of a chain of layout
# eco_05, where the median pin reads 1% lower), so the target leaves 23%.
set eco_max_slew 260

# In shift the scan outputs are repaired for hold against the sclk tree's latest sink, which the timing models give
# as the clock pin's insertion and a tester or SoC balances to, and not only against the register nearest the mean
# arrival, from which the constraints count the budget. The requirement rises by the spread between the two at FF
# under the late derate: 331.0 ps x 1.05 against the reference register's 300.6 ps (run views_04, whose check read
# scan_out[0] at -3.9 ps against the latest sink and +38.8 ps against the budget). Only the flow's repair sees it.
set eco_scan_out_hold_extra 50

# The scan_en bound into the clock controllers' synchronizers misses by the tester's 4.5 ns window on any layout,
# so repair passes it by and the path keeps whatever length placement gave it. The shift session aims it at
# 150 ps on chip instead, which counts from the port's 4,983 ps arrival under the shift constraints.
set eco_scan_en_bound 5150
proc eco_mode_requirements {mode} {
  if {$mode eq "shift"} {
    if {![info exists ::test_reference]} {
      error "the shift constraints set no test_reference for the scan outputs"
    }
    set_output_delay {*}$::test_reference -min [expr {-$::eco_scan_out_hold_extra}] [get_ports {scan_out[*]}]
    puts "ECO shift: scan_out hold requirement raised by $::eco_scan_out_hold_extra ps"
    set_max_delay -ignore_clock_latency $::eco_scan_en_bound -from [get_ports scan_en] \
      -to [get_cells {u_pclk_occ.u_sync_scan_en.stage[0]* u_fclk_occ.u_sync_scan_en.stage[0]*}]
    puts "ECO shift: scan_en bound into the controllers' synchronizers aimed at $::eco_scan_en_bound ps"
  }
}

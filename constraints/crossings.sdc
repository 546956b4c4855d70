# Clock-domain crossings and asynchronous inputs
# Each bound ignores clock latency and drops the hold check, because the receiving synchronizer takes the phase.
# In capture only one domain pulses in a pattern (specification, Clocks and test), so between domains these
# bounds are the only checks there too. In shift every tree runs on sclk, so the paths between the functional
# domains, the scan links into synchronizers among them, keep their ordinary setup and hold checks within that
# clock. Only test_domain, and scan_en where it reaches the controllers' own synchronizers, are bounded there.

# A bound whose ends match nothing is an error, so that a renamed register cannot drop its crossing silently.
proc bound_crossing {limit args} {
  foreach {option objects} $args {
    if {[llength $objects] == 0} {
      error "crossing bound of $limit ps: $option matches nothing"
    }
  }
  set_max_delay -ignore_clock_latency $limit {*}$args
  set_false_path -hold {*}$args
}

if {$sdc_mode ne "shift"} {
  # In capture, held words end at registers and SRAMs only, so that a chain's last flop keeps its port check at
  # scan_out; in func, where test_mode holds scan_out low, they are bounded to every end.
  set held_ends {}
  if {$sdc_mode eq "capture"} {
    set held_ends [list -to [all_registers]]
  }

  # Measurement FIFO (pclk to fclk) and command FIFO (fclk to pclk)
  # Gray pointers: 0.85 ns, the source period less skew and uncertainty, so that two pointer bits never pass
  # each other on their way to the synchronizers.
  foreach fifo {u_measurement_fifo u_command_fifo} {
    bound_crossing 850 -from [get_cells $fifo.write_gray*] -to [get_cells $fifo.g_write_pointer_sync*.stage[0]*]
    bound_crossing 850 -from [get_cells $fifo.read_gray*] -to [get_cells $fifo.g_read_pointer_sync*.stage[0]*]
  }

  # FIFO words are read through the synchronized pointer, two read cycles after they were written at the least,
  # so one pclk period bounds them.
  foreach fifo {u_measurement_fifo u_command_fifo} {
    bound_crossing 986 -from [get_cells $fifo.storage*] {*}$held_ends
  }

  # FIFO reset handshakes, request and acknowledge in each direction
  foreach fifo {u_measurement_fifo u_command_fifo} {
    bound_crossing 986 -to [get_cells $fifo.u_sync_*.stage[0]*]
  }

  # Register bridges (rclk to pclk and fclk): request and acknowledge, and the address, data and read data that
  # are held while the request is up
  foreach bridge {u_vision_bridge u_filter_bridge} {
    bound_crossing 986 -to [get_cells $bridge.u_sync_*.stage[0]*]
    bound_crossing 986 -from [get_cells $bridge.held_*] {*}$held_ends
    bound_crossing 986 -from [get_cells $bridge.dest_rdata*] {*}$held_ends
  }

  # Each core's view of the other's reset
  bound_crossing 1000 -to [get_cells {u_sync_vision_running.stage[0]* u_sync_filter_running.stage[0]*}]
}

# Reset pins into their synchronizers, 1.0 ns
if {$sdc_mode eq "func"} {
  bound_crossing 1000 -from [get_ports {prst_n frst_n rrst_n}] -to [get_cells u_*_reset.stage*]
}

# In capture the reset synchronizers are bypassed and the pins reach every domain directly. The tester moves
# them only while sclk shifts, and sclk stays low through the fast pulses: one domain pulses in each pattern
# (specification, Clocks and test). They are bounded as asynchronous inputs, into registers and clock gates.
if {$sdc_mode eq "capture"} {
  set reset_ports [get_ports {prst_n frst_n rrst_n}]
  bound_crossing 1000 -from $reset_ports -to [all_registers]
  bound_crossing 1000 -from $reset_ports -to [get_pins */ENA]
}

# test_domain is set while sclk shifts and held through the capture, and each controller reads it on its own
# clock, so it is an asynchronous input in every mode. In capture this rests on one domain pulsing in each pattern
# (specification, Clocks and test).
bound_crossing 1000 -from [get_ports {test_domain[*]}]

# scan_en in shift
# The tester moves scan_en on sclk, so it has the sclk input budget, and every scan-enable and clock-gate test pin
# keeps its setup and hold checks against sclk. Only each controller's synchronizer takes it asynchronously, on pclk
# or fclk, and only there is it bounded like a crossing, with no hold check. The bound counts from the sclk edge, so
# it holds the tester's 4.5 ns as well and cannot be met; the miss stands in the sign-off's pending list.
if {$sdc_mode eq "shift"} {
  bound_crossing 1000 -from [get_ports scan_en] \
    -to [get_cells {u_pclk_occ.u_sync_scan_en.stage[0]* u_fclk_occ.u_sync_scan_en.stage[0]*}]
}

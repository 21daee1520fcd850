# ----------------------------------------------------------------------
# cts_match.tcl
# Delay of the earlier clock to match insertion
# ----------------------------------------------------------------------

# Mean arrival of a clock at its registers' clock pins, in ps
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register of clock $clock has an arrival"
  }
  return [expr {$total / $count}]
}

# The top balances its own registers against the partition's registers,
# which it sees through the partition's clock tree latencies, and delivers
# both clock pins together only when these latencies are equal. A chain of
# buffers after the earlier clock's port takes up the difference.
lassign $cts_matched_clocks late_clock early_clock
set chain 0
while {1} {
  set difference [expr {[mean_register_arrival $late_clock] - [mean_register_arrival $early_clock]}]
  puts [format "cts_match: %s registers %.1f ps after %s, %d buffers" \
    $late_clock $difference $early_clock $chain]
  if {$difference < $cts_match_step / 2.0 || $chain >= $cts_match_limit} {
    break
  }
  set port_net [get_nets -of_objects [get_ports $early_clock]]
  insert_buffer -net $port_net -buffer_cell $cts_match_buffer \
    -buffer_name ${early_clock}_match -net_name ${early_clock}_match
  incr chain
  estimate_parasitics -placement
}

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

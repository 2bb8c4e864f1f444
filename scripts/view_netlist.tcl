source [file dirname [info script]]/../flow/view_corner.tcl
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

read_verilog $::env(NETLIST_FILE)
link_design image_verifier

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# CLOCK NET RULES
# Where it is crowded, global routing routes trunk nets without the room their rule needs (GRT-0273). Every
# trunk net must still carry the rule into detailed routing.

set trunk [clock_trunk_nets [ord::get_db_block]]
set restored 0
foreach net $trunk {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr restored
  }
}
puts "Clock rule on [llength $trunk] trunk nets, $restored of them given back"

proc is_tree_input {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 0 }
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} { return [expr {$pin eq "A"}] }
  if {[regexp {^sg13g2_s?lgcp_} $cell]} { return [expr {$pin eq "CLK"}] }
  return 0
}

# Walk from each clock port through buffers, inverters and clock gates. A net that feeds one of them is a
# trunk net even where it also feeds registers, so leaf nets that reach clock gates carry the rule too.
proc clock_walk {block} {
  set trunk {}
  set all {}
  set queue {}
  set seen [dict create]
  foreach port {clk ring_clk} { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend all $net
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_tree_input $iterm]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    if {[llength $next]} { lappend trunk $net }
    lappend queue {*}$next
  }
  return [list $trunk $all]
}

# Nets from each clock port down to the last buffer level
proc clock_trunk_nets {block} {
  lindex [clock_walk $block] 0
}

# Every net of the clock network, trunk and leaf nets alike
proc clock_network_nets {block} {
  lindex [clock_walk $block] 1
}

proc is_sink {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

# Nets from each clock port down to the last buffer level, without the nets at the sinks
proc clock_trunk_nets {block} {
  set trunk {}
  set queue {}
  foreach port {clk ring_clk} { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set next {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_sink $iterm]} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    if {!$leaf} { lappend trunk $net }
    lappend queue {*}$next
  }
  return $trunk
}

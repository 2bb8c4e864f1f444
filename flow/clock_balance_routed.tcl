# TREE BALANCE ON ROUTED WIRES
# Long trunk wires make a few branches of the register tree late once they are extracted as sign-off does
# (0.38 ns over the mean at the slow corner on release 1.0), and the skew limit counts from the earliest SRAM
# clock, which stands 0.2 to 0.35 ns ahead of the mean. Branches whose latest register lies well before the
# latest of the tree are delayed by buffers at their root, so that the mean moves up to the late branches.

set block [ord::get_db_block]
set balance_guard 0.03
set balance_min_registers 64
set balance_most_buffers 2

# The latest branch on the routed database can be one that the re-route after these edits mends (release
# 1.6: the deposit walk's leaves read 3.273 ns before and 2.762 ns after), so the goal stays below the
# insertion target of 3.0 ns with room for the later clock edits.
set balance_ceiling 2.85

# Registers of clk by tree net, and the tree nets below each net
set register_late [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  dict set register_late "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin arrival_max_rise]
}

proc tree_children {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_tree_input $iterm]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend children [$output getNet] }
      }
    } else {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  list $children $sinks
}

# Latest register and register count below each net, from the leaves up
proc tree_summary {net} {
  lassign [tree_children $net] children sinks
  set latest 0.0
  set count 0
  foreach sink $sinks {
    if {[dict exists $::register_late $sink]} {
      set latest [expr {max($latest, [dict get $::register_late $sink])}]
      incr count
    }
  }
  foreach child $children {
    lassign [tree_summary $child] child_latest child_count
    set latest [expr {max($latest, $child_latest)}]
    incr count $child_count
  }
  dict set ::tree_latest [$net getName] $latest
  dict set ::tree_count [$net getName] $count
  dict set ::tree_below [$net getName] $children
  list $latest $count
}

set tree_latest [dict create]
set tree_count [dict create]
set tree_below [dict create]
set root [[$block findBTerm clk] getNet]
lassign [tree_summary $root] tree_max register_count
set goal [expr {min($tree_max - $balance_guard, $balance_ceiling)}]
puts [format "Register tree of clk: %d registers, latest %.3f ns, goal %.3f ns" $register_count $tree_max $goal]

# Delay of one added buffer, read at the net's driver: the driver's own delay at its present load
proc stage_delay {net} {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} { return 0.0 }
  expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}
}

# From the root down: a net whose latest register is at least one stage before the goal gets buffers at its
# driver, as many as fit, and its branches are then judged with that delay added
set ::balance_edits {}
set ::balance_touched {}
proc balance {net added} {
  set name [$net getName]
  set spare [expr {$::goal - [dict get $::tree_latest $name] - $added}]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict get $::tree_count $name] >= $::balance_min_registers \
        && [[[$driver getInst] getMaster] getName] ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set step [stage_delay $net]
    if {$step > 0.05 && $spare >= $step} {
      set count [expr {min($::balance_most_buffers, int($spare / $step))}]
      set cell [[[$driver getInst] getMaster] getName]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [[$driver getInst] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -net $name -location $location \
          -buffer_name clock_balance -net_name clock_balance
      }
      lappend ::balance_edits [format "%s: latest %.3f ns, %d registers, %d x %s added (about %.3f ns)" \
        $name [dict get $::tree_latest $name] [dict get $::tree_count $name] $count $cell [expr {$count * $step}]]
      lappend ::balance_touched $name
      set added [expr {$added + $count * $step}]
    }
  }
  foreach child [dict get $::tree_below $name] { balance $child $added }
}
balance $root 0.0

foreach edit $::balance_edits { puts $edit }
puts "Tree balance edits: [llength $::balance_edits]"

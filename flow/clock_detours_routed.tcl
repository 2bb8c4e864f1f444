# TREE DETOURS ON ROUTED WIRES
# A tree net whose loads lie on both sides of an SRAM row is routed round the macro, since its doubled
# wires do not fit between the supply straps over it, and the far load comes late (release 1.6 outline
# trial: 1.9 mm of wire, 0.233 ns into one leaf buffer and 3.088 ns at its registers). Such a load is
# moved to a nearby tree net with a free fanout, on the load's side of the macros, whose driver switches
# from 0.15 ns before to 0.1 ns after its own, so that the load gains most of its wire delay back.
# Every net of the register tree carries the same edge through buffers alone, so the move keeps the logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detour_limit 0.1
set detour_reach 150.0
set detour_later 0.1
set detour_earlier 0.15
set detour_fanout 8

proc pin_late {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc tree_cell {inst} {
  set name [$inst getName]
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
        && ([string match clkbuf_* $name] || [string match clock_balance* $name])}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Nets of the register tree below the root, through tree buffers only
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![tree_cell [$iterm getInst]]} continue
    set output [[$iterm getInst] findITerm X]
    if {[$output getNet] eq "NULL"} continue
    lappend tree_nets [$output getNet]
    lappend pending [$output getNet]
  }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The box spanned by two points must not overlap a macro, so that the new wire needs no detour
proc clear_of_macros {x1 y1 x2 y2} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box mx1 my1 mx2 my2
    if {$left < $mx2 && $right > $mx1 && $bottom < $my2 && $top > $my1} { return 0 }
  }
  return 1
}

# Driver arrival, place and fanout of each tree net
set drivers [dict create]
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  dict set drivers [$net getName] [list [pin_late $driver] {*}[inst_center [$driver getInst]] $loads]
}

set ::clock_detour_nets {}
set detour_edits 0
foreach net $tree_nets {
  set name [$net getName]
  lassign [dict get $drivers $name] driver_late
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![tree_cell [$iterm getInst]]} continue
    set wire_delay [expr {[pin_late $iterm] - $driver_late}]
    if {$wire_delay <= $detour_limit} continue

    lassign [inst_center [$iterm getInst]] load_x load_y
    set best ""
    set best_distance 0
    foreach candidate $tree_nets {
      set candidate_name [$candidate getName]
      if {$candidate_name eq $name} continue
      lassign [dict get $drivers $candidate_name] late x y loads
      if {$late > $driver_late + $detour_later || $late < $driver_late - $detour_earlier} continue
      if {$loads >= $detour_fanout} continue
      set distance [expr {(abs($x - $load_x) + abs($y - $load_y)) / $dbu}]
      if {$distance > $detour_reach || ![clear_of_macros $x $y $load_x $load_y]} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set load_name [[$iterm getInst] getName]
    if {$best eq ""} {
      puts [format "%s: %s is %.3f ns behind its driver, and no tree net is near enough" $name $load_name $wire_delay]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    set best_name [$best getName]
    lassign [dict get $drivers $best_name] late x y loads
    dict set drivers $best_name [list $late $x $y [expr {$loads + 1}]]
    lappend ::clock_detour_nets $name $best_name
    incr detour_edits
    puts [format "%s: %s was %.3f ns behind its driver, moved to %s (%.0f um away)" \
            $name $load_name $wire_delay $best_name $best_distance]
  }
}
set ::clock_detour_nets [lsort -unique $::clock_detour_nets]
puts "Tree detour edits: $detour_edits"

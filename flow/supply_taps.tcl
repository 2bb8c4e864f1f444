source $::env(PROJECT_ROOT)/flow/supply_edges.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# TAP WINDOWS
# Five taps per supply: the south edge at 1/6, 1/2 and 5/6 of the width, the north edge at 1/4 and 1/2. Each
# net has a TopMetal2 row of its own along each edge, 4 um from the other net's, and the two taps of a position
# lie side by side, one in each row, over the same stretch of the edge. A tap lands on every strap of its net
# that it crosses, and a strap that no tap covers draws its current sideways through the Metal1 rails (run
# record supply-taps). So a pair runs from its position towards both ends of the edge: to the core edge, to
# 10 um short of the keep-out, or to a 10 um gap before the next pair. That gap sits in the space between two
# TopMetal1 straps nearest the midpoint of the two positions, so that no strap is left half on a tap. Every
# strap is then fed at the south edge, and every strap west of the keep-out at the north edge as well.

set tap_apart 10.0
array set centres [list south [list 0.1666667 0.5 0.8333333] north [list 0.25 0.5]]
set half_height [expr {$die_height / 2.0}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set keepout_left [expr {$die_width - sqrt(0.08 * $die_width * $die_height)}]

set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
# Tap edges at a sixth of the width fall between grid points, which the router flags as off grid
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set tapped 0

# The x spans of the TopMetal1 straps of both nets, and the free space between them
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal1 || [$sbox getDY] < [$sbox getDX]} continue
      lappend straps [list [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}]]
    }
  }
}
set free {}
set reach $core_left
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap x1 x2
  if {$x1 - $reach >= $tap_apart} { lappend free [list $reach $x1] }
  set reach [expr {max($reach, $x2)}]
}
if {[llength $free] == 0} { error "no space of $tap_apart um between TopMetal1 straps for the gaps between taps" }

proc tap_gap {middle free apart} {
  set best {}
  foreach space $free {
    set centre [expr {([lindex $space 0] + [lindex $space 1]) / 2.0}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} { set best $centre }
  }
  list [expr {$best - $apart / 2}] [expr {$best + $apart / 2}]
}

foreach edge {south north} {
  set positions [lmap fraction $centres($edge) { expr {$fraction * $die_width} }]
  set ends [expr {$edge eq "south" ? $core_right : min($core_right, $keepout_left - $tap_apart)}]
  set start $core_left
  set spans {}
  for {set i 0} {$i < [llength $positions] - 1} {incr i} {
    set middle [expr {([lindex $positions $i] + [lindex $positions [expr {$i + 1}]]) / 2.0}]
    lassign [tap_gap $middle $free $tap_apart] gap_start gap_end
    lappend spans [list $start $gap_start]
    set start $gap_end
  }
  lappend spans [list $start $ends]
  foreach span $spans position $positions {
    if {$position <= [lindex $span 0] || $position >= [lindex $span 1]} {
      error [format "the %s taps at %.1f um would run from %.1f to %.1f um" $edge $position {*}$span]
    }
  }
  set windows($edge) $spans
  foreach span $spans { puts [format "Taps %s: %.1f to %.1f um" $edge {*}$span] }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # Cut the TopMetal2 straps down to the windows and drop the vias under the cut parts
  set pieces {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layers [lmap box [$via getBoxes] { $box getTechLayer }]
        if {$top_metal2 ni $layers} continue
        set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
        set edge [expr {[$sbox yMin] / double($dbu) < $half_height ? "south" : "north"}]
        set inside 0
        foreach window $windows($edge) { if {$centre > [lindex $window 0] && $centre < [lindex $window 1]} { set inside 1 } }
        if {!$inside} { odb::dbSBox_destroy $sbox }
        continue
      }
      if {[$sbox getTechLayer] ne $top_metal2} continue
      set y1 [$sbox yMin]
      set y2 [$sbox yMax]
      set edge [expr {$y1 / double($dbu) < $half_height ? "south" : "north"}]
      foreach window $windows($edge) {
        set x1 [expr {round([lindex $window 0] * $dbu / $grid) * $grid}]
        set x2 [expr {round([lindex $window 1] * $dbu / $grid) * $grid}]
        if {$x1 >= [$sbox xMin] && $x2 <= [$sbox xMax]} { lappend pieces [list $swire $x1 $y1 $x2 $y2] }
      }
      odb::dbSBox_destroy $sbox
    }
  }

  # Taps become the block's supply pins
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }

  foreach piece $pieces {
    lassign $piece swire x1 y1 x2 y2
    odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 $y2 STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr tapped
  }
}
puts "Supply taps: $tapped on TopMetal2"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# TAP WINDOWS
# Five taps per supply: the south edge at 1/6, 1/2 and 5/6 of the width, the north edge at 1/4 and 1/2.
# VDD lies west of each centre and VSS east, except at 1/6 on the south edge, where VSS lies west over the
# SRAM column and VDD reaches that column from its north tap. Each tap is 470 um long and lands on about
# eight straps of its net, which spreads its current before it has to turn east-west.

set tap_length 470.0
set tap_gap 4.0
set south {}
set north {}
foreach fraction {0.1666667 0.5 0.8333333} { lappend south [expr {$fraction * $die_width}] }
foreach fraction {0.25 0.5} { lappend north [expr {$fraction * $die_width}] }
set half_height [expr {$die_height / 2.0}]

set top_metal2 [$tech findLayer TopMetal2]
# Tap edges at a sixth of the width fall between grid points, which the router flags as off grid
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set tapped 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach edge {south north} {
    set windows($edge) {}
    foreach centre [set $edge] {
      set side [expr {$net_name eq "VDD" ? -1 : 1}]
      if {$edge eq "south" && $centre < $die_width / 3} { set side [expr {-$side}] }
      set near [expr {$centre + $side * $tap_gap / 2}]
      set far [expr {$centre + $side * ($tap_gap / 2 + $tap_length)}]
      lappend windows($edge) [list [expr {min($near, $far)}] [expr {max($near, $far)}]]
    }
  }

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

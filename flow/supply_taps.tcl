source $::env(PROJECT_ROOT)/flow/supply_edges.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# TAP WINDOWS
# Five taps per supply: the south edge at 1/6, 1/2 and 5/6 of the width, the north edge at 1/4 and 1/2. The
# two taps of a position sit side by side, one each side of its centre. A tap grows from the centre until it
# is 510 um long at the south edge and 760 um at the north, or until it comes within 10 um of the next tap of
# its net on that edge, so that it lands on as many straps of its net as it can: a strap that no tap covers
# draws its current sideways (run record supply-taps). The net west of each centre is chosen so that each net's
# taps at the two edges leave the fewest straps uncovered: VSS west at 1/6 (over the west SRAM column) and at
# 1/2 on the south edge, VDD west at 5/6 and at both north positions. VDD then misses the straps east of the
# south tap at 5/6, and VSS those between its taps at 1/6 south and 1/4 north and between 1/2 north and 5/6
# south.

array set tap_length {south 510.0 north 760.0}
set tap_gap 4.0
set tap_apart 10.0
array set centres [list south [list 0.1666667 0.5 0.8333333] north [list 0.25 0.5]]
array set west_net {south {VSS VSS VDD} north {VDD VDD}}
set half_height [expr {$die_height / 2.0}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

set top_metal2 [$tech findLayer TopMetal2]
# Tap edges at a sixth of the width fall between grid points, which the router flags as off grid
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set tapped 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach edge {south north} {
    set spans {}
    foreach fraction $centres($edge) west [set west_net($edge)] {
      set centre [expr {$fraction * $die_width}]
      set side [expr {$net_name eq $west ? -1 : 1}]
      set near [expr {$centre + $side * $tap_gap / 2}]
      set far [expr {$centre + $side * ($tap_gap / 2 + $tap_length($edge))}]
      lappend spans [list [expr {max($core_left, min($near, $far))}] [expr {min($core_right, max($near, $far))}]]
    }
    set spans [lsort -real -index 0 $spans]
    # Neighbouring taps of one net share the room between them
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans [expr {$i - 1}]] left_start left_end
      lassign [lindex $spans $i] right_start right_end
      if {$right_start - $left_end < $tap_apart} {
        set middle [expr {($left_end + $right_start) / 2.0}]
        lset spans [expr {$i - 1}] 1 [expr {$middle - $tap_apart / 2}]
        lset spans $i 0 [expr {$middle + $tap_apart / 2}]
      }
    }
    set windows($edge) $spans
    foreach span $spans { puts [format "Tap %s %s: %.1f to %.1f um" $net_name $edge {*}$span] }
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

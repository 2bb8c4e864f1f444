# EAST-WEST DISTRIBUTION ALONG THE TAP EDGES
# A TopMetal1 strap under a tap is fed directly; one that no tap covers draws its current sideways from its
# neighbours, near the tap edges, where the tap-fed straps stand at their lowest drop. That current flows in the
# Metal5 straps and in the Metal1 rails in parallel, and the rails carried two thirds of it while the Metal5
# straps were 1 um wide (run record supply-taps). Within 150 um of the south edge each Metal5 strap therefore
# moves onto a rail of its own net and widens, which keeps it clear of the other net's rail stacks and joins it
# to its own rail's stacks. The grid generator refuses straps this wide (PDN-0179), so they are drawn after it.
# A band of 600 um took Metal5 from the lane array's nets, and the ECO then left 446 nets detoured. The north
# edge keeps its 1 um straps: Metal5 added there lies across the clock's way in from its pin on that edge, and
# the tree's latest arrival rose from 2.57 to 3.14 ns with it (run record supply-taps).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set band [expr {round(150.0 * $dbu)}]
set edge_width [expr {round(5.6 * $dbu)}]
set inner_width [expr {round(1.0 * $dbu)}]

proc net_rails {net metal1} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $metal1} { lappend centres [expr {([$sbox yMin] + [$sbox yMax]) / 2}] }
    }
  }
  lsort -integer -unique $centres
}

set widened 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails($net_name) [net_rails $net $metal1]
  if {[llength $rails($net_name)] == 0} { error "no Metal1 rails on $net_name" }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $metal5 || [$sbox getDY] != $inner_width} continue
      set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$centre - [$core yMin] > $band} continue
      set nearest [lindex [lsort -integer -command [list apply {{c a b} { expr {abs($a - $c) - abs($b - $c)} }} $centre] \
        $rails($net_name)] 0]
      lassign [list [$sbox xMin] [$sbox xMax] [$sbox getWireShapeType]] x1 x2 shape
      set low [expr {$nearest - $edge_width / 2}]
      set high [expr {$nearest + $edge_width / 2}]
      lappend moved($net_name) [list $x1 $x2 [$sbox yMin] [$sbox yMax] $low $high]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $metal5 $x1 $low $x2 $high $shape
      incr widened
    }
  }
}
puts "Metal5 straps widened along the tap edges: $widened"

# The strap's own vias to TopMetal1 stay where the generator put them, within the widened strap: a via that
# would reach past its edge moves in just far enough, which keeps it clear of the rail stack on the rail
set shifted 0
foreach net_name {VDD VSS} {
  if {![info exists moved($net_name)]} continue
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $metal5 || [[$via getTopLayer] getName] ne "TopMetal1"} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach strap $moved($net_name) {
        lassign $strap x1 x2 old_low old_high low high
        if {$x < $x1 || $x > $x2 || $y < $old_low || $y > $old_high} continue
        set shift 0
        if {[$sbox yMin] < $low} { set shift [expr {$low - [$sbox yMin]}] }
        if {[$sbox yMax] > $high} { set shift [expr {$high - [$sbox yMax]}] }
        if {$shift != 0} {
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $via $x [expr {$y + $shift}] STRIPE
          incr shifted
        }
        break
      }
    }
  }
}
puts "Vias to TopMetal1 moved inside the widened straps: $shifted"

# OUTERMOST RAILS
# The rails between the core edge and the first Metal5 strap lie under the taps and carry the most. A strap on
# the second and third rail from the south edge runs between the macros, clear of them by the macro halo, and
# joins the rail stacks of its net, which already reach TopMetal1: a via of its own there would stand on a
# stack's cuts. The north edge has none, for the clock's sake (above).

set outer_width [expr {round(3.2 * $dbu)}]
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set halo [expr {round(2.0 * $dbu)}]
set outer 0
set all [lsort -integer [concat $rails(VDD) $rails(VSS)]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach centre [list [lindex $all 1] [lindex $all 2]] {
    if {$centre ni $rails($net_name)} continue
    set low [expr {$centre - $outer_width / 2}]
    set high [expr {$centre + $outer_width / 2}]
    set blocked {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMin] - $halo > $high || [$box yMax] + $halo < $low} continue
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $metal5 || [$box yMin] - $halo > $high || [$box yMax] + $halo < $low} continue
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
    # Piece ends keep to the manufacturing grid, which the keep-out's edge does not
    set start [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      set end [expr {[lindex $span 0] / $grid * $grid}]
      if {$end > $start} {
        odb::dbSBox_create $swire $metal5 $start $low $end $high STRIPE
        incr outer
      }
      set start [expr {max($start, ([lindex $span 1] + $grid - 1) / $grid * $grid)}]
    }
    if {$start < [$core xMax]} {
      odb::dbSBox_create $swire $metal5 $start $low [$core xMax] $high STRIPE
      incr outer
    }
  }
}
puts "Metal5 straps on the outermost rails: $outer pieces"

# TOPMETAL1 BUSES
# TopMetal1 carries no signals. Between the first row and the die edge, a TopMetal1 bus runs along each tap
# edge, joined to every strap of its net, whose straps are extended to it; the other net's straps keep
# 1.64 um from it. VSS takes both: at the south edge its taps lie outermost and its straps reach the core
# edge, and at the north edge the straps of both nets end below the die margin. VSS was the net whose
# rails failed at the north-west, where its straps have no tap at the north edge (run record supply-taps).

set topmetal1 [$tech findLayer TopMetal1]
set die [$block getDieArea]
set keepout_left [$die xMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $topmetal1} { set keepout_left [expr {min($keepout_left, [$box xMin])}] }
}
set tm1_space [expr {round(1.64 * $dbu)}]
set die_margin [expr {round(1.0 * $dbu)}]
set bus_halo [expr {round(2.0 * $dbu)}]
set bus_net VSS
set net [$block findNet $bus_net]
set swire [lindex [$net getSWires] 0]
# Straps of either net: their ends set how far the bus may reach inwards
array set lows {VDD {} VSS {}}
array set highs {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach strap_wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$strap_wire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal1 || [$sbox getDY] < [$sbox getDX]} continue
      lappend lows($net_name) [$sbox yMin]
      lappend highs($net_name) [$sbox yMax]
    }
  }
}
set other [expr {$bus_net eq "VDD" ? "VSS" : "VDD"}]
foreach edge {south north} {
  set x1 [$core xMin]
  if {$edge eq "south"} {
    set y1 [expr {[$die yMin] + $die_margin}]
    set y2 [expr {[tcl::mathfunc::min {*}$lows($other)] - $tm1_space}]
    set x2 [$core xMax]
  } else {
    set y1 [expr {[tcl::mathfunc::max {*}$highs($other)] + $tm1_space}]
    set y2 [expr {[$die yMax] - $die_margin}]
    set x2 [expr {min([$core xMax], ($keepout_left - $bus_halo) / $grid * $grid)}]
  }
  set y1 [expr {($y1 + $grid - 1) / $grid * $grid}]
  set y2 [expr {$y2 / $grid * $grid}]
  odb::dbSBox_create $swire $topmetal1 $x1 $y1 $x2 $y2 STRIPE
  # Each strap of the bus's net reaches into the bus
  set joined 0
  foreach strap_wire [$net getSWires] {
    foreach sbox [$strap_wire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal1 || [$sbox getDY] < [$sbox getDX]} continue
      if {[$sbox xMax] > $x2 || [$sbox xMin] < $x1} continue
      if {$edge eq "south" && [$sbox yMin] > $y1 && [$sbox yMin] < $y2 + $tm1_space * 20} {
        if {[$sbox yMin] > $y2} { odb::dbSBox_create $swire $topmetal1 [$sbox xMin] $y2 [$sbox xMax] [$sbox yMin] STRIPE }
        incr joined
      } elseif {$edge eq "north" && [$sbox yMax] < $y2 && [$sbox yMax] > $y1 - $tm1_space * 20} {
        if {[$sbox yMax] < $y1} { odb::dbSBox_create $swire $topmetal1 [$sbox xMin] [$sbox yMax] [$sbox xMax] $y1 STRIPE }
        incr joined
      }
    }
  }
  puts [format "TopMetal1 bus of %s along the %s edge: %.2f to %.2f um high, %d straps joined" $bus_net $edge \
    [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] $joined]
}

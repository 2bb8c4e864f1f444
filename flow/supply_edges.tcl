# EAST-WEST DISTRIBUTION ALONG THE TAP EDGES
# A TopMetal1 strap under a tap is fed directly; one that no tap covers draws its current sideways from its
# neighbours, near the tap edges, where the tap-fed straps stand at their lowest drop. That current flows in the
# Metal5 straps and in the Metal1 rails in parallel, and the rails carried two thirds of it while the Metal5
# straps were 1 um wide (run record supply-taps). Within a band along the south and north edges each Metal5
# strap therefore moves onto a rail of its own net and widens, which keeps it clear of the other net's rail
# stacks and joins it to its own rail's stacks. The grid generator refuses straps this wide (PDN-0179), so they
# are drawn after it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set band [expr {round(600.0 * $dbu)}]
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
      if {$centre - [$core yMin] > $band && [$core yMax] - $centre > $band} continue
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
# the second and third rail from each edge runs between the macros and the keep-out, clear of them by the
# macro halo, and joins the rail stacks of its net, which already reach TopMetal1: a via of its own there
# would stand on a stack's cuts.

set outer_width [expr {round(3.2 * $dbu)}]
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set halo [expr {round(2.0 * $dbu)}]
set outer 0
set all [lsort -integer [concat $rails(VDD) $rails(VSS)]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach centre [list [lindex $all 1] [lindex $all 2] [lindex $all end-1] [lindex $all end-2]] {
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

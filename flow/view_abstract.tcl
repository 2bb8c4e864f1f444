set views $::env(VIEWS_DIR)

# NETLISTS
# The plain netlist is written as at every stage, and the supply netlist leaves out the same fillers.

set ::env(NETLIST_FILE) $views/image_verifier.v
source $::env(PROJECT_ROOT)/flow/write_netlist.tcl
write_verilog -include_pwr_gnd -remove_cells $fillers $views/image_verifier_pg.v

# ROUTER ABSTRACT
# It gives the outline, the pins with their antenna figures and the supply taps. Its obstructions block every
# layer over the whole die, TopMetal2 and the pins included, so they are replaced below.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set abstract_file $views/image_verifier_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract_file
set input [open $abstract_file]
set abstract [read $input]
close $input
file delete $abstract_file

# PIN NOTCHES
# Metal1 to TopMetal1 are blocked over the whole die except a notch one pitch wider than each signal pin,
# so that the chip's wires can reach the pins from outside.

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach name $signal_layers { set notches($name) {} }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      lappend notches([$layer getName]) [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
                                              [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
    }
  }
}

# The area less the holes, as rectangles: strips between the holes' x edges, then strips of equal height merged
source $::env(PROJECT_ROOT)/flow/rectangles.tcl
proc subtract {area holes} {
  lassign $area x1 y1 x2 y2
  set xs [x_edges $area $holes]
  set pieces {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
      if {$hole_x1 <= $left && $hole_x2 >= $right} { lappend cuts [list $hole_y1 $hole_y2] }
    }
    set y $y1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut bottom top
      if {$bottom > $y} { lappend pieces [list $left $y $right [expr {min($bottom, $y2)}]] }
      set y [expr {max($y, $top)}]
    }
    if {$y < $y2} { lappend pieces [list $left $y $right $y2] }
  }

  set merged {}
  foreach piece [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $pieces]]] {
    set last [lindex $merged end]
    if {[llength $last] && [lindex $last 1] == [lindex $piece 1] && [lindex $last 3] == [lindex $piece 3]
        && [lindex $last 2] == [lindex $piece 0]} {
      lset merged end 2 [lindex $piece 2]
    } else {
      lappend merged $piece
    }
  }
  return $merged
}

# FUSE KEEP-OUT
# The floorplan's one hard placement blockage, blocked here on every routing and cut layer through TopMetal1.
# TopMetal2 stays open over it, as over the rest of the block, because the keep-out stops at TopMetal1 and
# the chip's grid may cross the corner on TopMetal2.

set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepouts] != 1} {
  puts "FAIL the database has [llength $keepouts] hard placement blockages, not the one keep-out"
  exit 1
}
set keepout [lindex $keepouts 0]

set keepout_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} { lappend keepout_layers [$layer getName] }
  if {[$layer getName] eq "TopMetal1"} break
}

# OBSTRUCTIONS

proc microns {values} {
  lmap value $values { format %.3f [expr {$value / double($::dbu)}] }
}

set obstructions "  OBS\n"
foreach name $signal_layers {
  append obstructions "    LAYER $name ;\n"
  foreach rect [subtract $die_box $notches($name)] {
    append obstructions "      RECT [microns $rect] ;\n"
  }
}
foreach name $keepout_layers {
  append obstructions "    LAYER $name ;\n      RECT [microns $keepout] ;\n"
}
append obstructions "  END\n"

set macro_end "END [$block getName]\n"
set end_at [string first $macro_end $abstract]
set obs_at [string first "  OBS\n" $abstract]
if {$end_at < 0} {
  puts "FAIL the router's abstract has no line '$macro_end'"
  exit 1
}
if {$obs_at < 0 || $obs_at > $end_at} { set obs_at $end_at }
set lef [string replace $abstract $obs_at [expr {$end_at - 1}] $obstructions]

set output [open $views/image_verifier.lef w]
puts -nonewline $output $lef
close $output
puts "Abstract: [llength [$block getBTerms]] pins, obstructions on [llength $signal_layers] layers, keep-out on [llength $keepout_layers]"

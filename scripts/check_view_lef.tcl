set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lef_file $::env(LEF_FILE)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# NETLIST

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x64 256x64 512x32 256x32} {
  read_lef $sram/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_verilog $::env(NETLIST_FILE)
link_design image_verifier
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Outline of the final layout, from the DIEAREA line of its DEF
set die {}
set def [open $::env(DEF_FILE)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    break
  }
  if {[string match "COMPONENTS *" $line]} break
}
close $def
if {![llength $die]} {
  puts "FAIL $::env(DEF_FILE) has no DIEAREA line with two corners"
  exit 1
}
lassign $die die_x1 die_y1 die_x2 die_y2
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]

# ABSTRACT

read_lef $lef_file
set master [[ord::get_db] findMaster image_verifier]
if {$master eq "NULL"} {
  puts "FAIL $lef_file has no macro image_verifier"
  exit 1
}
puts "read $lef_file by read_lef with the kit's technology LEF: macro [$master getName], class [$master getType],\
      [llength [$master getMTerms]] pins"
if {[$master getType] ne "BLOCK"} { fail "the macro's class is [$master getType], not BLOCK" }

# SIZE

if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "size [microns [$master getWidth]] x [microns [$master getHeight]] um, the die is [microns $width] x [microns $height] um"
} else {
  puts "match size [microns $width] x [microns $height] um, as the die of $::env(DEF_FILE)"
}

# SIGNAL PINS
# Every port of the netlist has a pin of its direction, on a die edge, on a layer that runs across that edge.

set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  incr ports
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name of the netlist has no pin"
  } elseif {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the netlist"
  }
}

foreach layer [$tech getLayers] {
  set pin_shapes([$layer getName]) {}
  set obstructions([$layer getName]) {}
}
set signal_pins 0
set edge_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {[$block findBTerm $name] eq "NULL"} { fail "pin $name is no port of the netlist" }
  set shapes 0
  set on_edge 1
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      incr shapes
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pin_shapes([$layer getName]) $rect
      if {[$box yMin] == 0 || [$box yMax] == $height} {
        set across VERTICAL
      } elseif {[$box xMin] == 0 || [$box xMax] == $width} {
        set across HORIZONTAL
      } else {
        fail "pin $name at ([microns [$box xMin]], [microns [$box yMin]]) does not touch a die edge"
        set on_edge 0
        continue
      }
      if {[$layer getDirection] ne $across} {
        fail "pin $name at ([microns [$box xMin]], [microns [$box yMin]]) is on [$layer getName],\
              which runs [$layer getDirection] along its edge"
        set on_edge 0
      }
    }
  }
  if {$shapes == 0} {
    fail "pin $name has no shape"
  } elseif {$on_edge} {
    incr edge_pins
  }
}
puts "match $ports ports of $::env(NETLIST_FILE) against $signal_pins signal pins, $edge_pins of them on a die edge\
      on a layer across it"

# SUPPLY TAPS
# The LEF's supply pins are the layout's five TopMetal2 taps a net, shape for shape: the DEF's PINS section
# gives them. Where the taps lie is the own tap check's part, on the layout itself.

set tolerance [expr {0.01 * $dbu}]
array set supply_use {VDD POWER VSS GROUND}
set taps {}

# The layout's taps, from the PINS section of its DEF: a port's layer rectangle about its placed origin
array set layout_taps {VDD {} VSS {}}
set def [open $::env(DEF_FILE)]
set in_pins 0
set pin_net ""
set port_rect {}
while {[gets $def line] >= 0} {
  if {[regexp {^\s*PINS\s} $line]} { set in_pins 1; continue }
  if {!$in_pins} continue
  if {[regexp {^\s*END PINS} $line]} break
  if {[regexp {^\s*-\s+\S+\s+\+\s+NET\s+(\S+)} $line -> name]} { set pin_net $name; continue }
  if {[regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer a b c d]} {
    set port_rect [list $layer $a $b $c $d]
    continue
  }
  if {[regexp {\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> x y orient]} {
    if {[info exists layout_taps($pin_net)] && [llength $port_rect]} {
      if {$orient ne "N"} { error "the DEF places a $pin_net port in orientation $orient, which this check does not map" }
      lassign $port_rect layer a b c d
      lappend layout_taps($pin_net) [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
    }
    set port_rect {}
  }
}
close $def

set placed 0
foreach net {VDD VSS} {
  if {[llength $layout_taps($net)] != 5} { fail "the layout's DEF gives $net [llength $layout_taps($net)] ports, not 5" }
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail "no supply pin $net"
    continue
  }
  if {[$mterm getSigType] ne $supply_use($net)} { fail "pin $net has use [$mterm getSigType], not $supply_use($net)" }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer ne "TopMetal2"} {
        fail "pin $net has a shape on $layer at ([microns [$box xMin]], [microns [$box yMin]])"
        continue
      }
      lappend found $rect
      lappend taps $rect
    }
  }
  if {[llength $found] != 5} { fail "pin $net has [llength $found] shapes, not 5" }
  foreach tap $layout_taps($net) {
    lassign $tap layer x1 y1 x2 y2
    set matches 0
    foreach rect $found {
      lassign $rect u1 v1 u2 v2
      if {abs($u1 - $x1) <= $tolerance && abs($v1 - $y1) <= $tolerance && abs($u2 - $x2) <= $tolerance
          && abs($v2 - $y2) <= $tolerance} {
        incr matches
      }
    }
    if {$layer eq "TopMetal2" && $matches == 1} {
      incr placed
    } else {
      fail "$net tap of the layout at ([microns $x1], [microns $y1]) to ([microns $x2], [microns $y2]) on $layer has $matches pin shapes in the LEF"
    }
  }
}
puts "match $placed of 10 supply taps on TopMetal2 as the layout has them, VDD as POWER and VSS as GROUND"

# OBSTRUCTIONS

foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  lappend obstructions([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Area of the region that the rectangles leave open, and a point in it: strips between the x edges, with the
# covered y intervals merged in each
source [file dirname [info script]]/../flow/rectangles.tcl
proc open_area {region rects} {
  lassign $region x1 y1 x2 y2
  set xs [x_edges $region $rects]
  set area 0.0
  set point {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
        lappend spans [list [expr {max($y1, [lindex $rect 1])}] [expr {min($y2, [lindex $rect 3])}]]
      }
    }
    set reached $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $reached} {
        set area [expr {$area + double($right - $left) * ($bottom - $reached)}]
        if {![llength $point]} { set point [list $left $reached] }
      }
      set reached [expr {max($reached, $top)}]
    }
    if {$reached < $y2} {
      set area [expr {$area + double($right - $left) * ($y2 - $reached)}]
      if {![llength $point]} { set point [list $left $reached] }
    }
  }
  return [list [expr {$area / $::dbu / $::dbu}] $point]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Metal1 to TopMetal1 are blocked over the die except within 1 um of a pin, and no pin is covered
set clearance [expr {1 * $dbu}]
set blocked_layers 0
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set rects $obstructions($name)
  set pins $pin_shapes($name)
  set notches [lmap pin $pins {
    list [expr {[lindex $pin 0] - $clearance}] [expr {[lindex $pin 1] - $clearance}] \
         [expr {[lindex $pin 2] + $clearance}] [expr {[lindex $pin 3] + $clearance}]
  }]
  lassign [open_area [list 0 0 $width $height] [concat $rects $notches]] area point
  if {$area > 0} {
    fail "$name is open over [format %.3f $area] um2 away from the pins, from ([microns [lindex $point 0]],\
          [microns [lindex $point 1]])"
    continue
  }
  set covered 0
  foreach pin $pins {
    foreach rect $rects {
      if {[overlaps $pin $rect]} { incr covered; break }
    }
  }
  if {$covered} {
    fail "$covered pins on $name lie under an obstruction"
    continue
  }
  incr blocked_layers
}
puts "match $blocked_layers of 6 layers from Metal1 to TopMetal1 blocked over the die, each pin clear"

# Fuse keep-out: a square of 8% of the outline at the north-east corner, blocked on every routing and cut
# layer through TopMetal1
set side [expr {sqrt(0.08 * $width * $height)}]
set keepout [list [expr {round($width - $side + $tolerance)}] [expr {round($height - $side + $tolerance)}] $width $height]
set keepout_layers 0
set layer_count 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  incr layer_count
  lassign [open_area $keepout $obstructions($name)] area point
  if {$area > 0} {
    fail "the keep-out is open on $name over [format %.3f $area] um2"
  } else {
    incr keepout_layers
  }
  if {$name eq "TopMetal1"} break
}
puts "match keep-out [microns $side] um square blocked on $keepout_layers of\
      $layer_count routing and cut layers through TopMetal1"

# The chip's grid reaches the taps on TopMetal2
set covered_taps 0
foreach tap $taps {
  foreach rect $obstructions(TopMetal2) {
    if {[overlaps $tap $rect]} { incr covered_taps; break }
  }
}
if {$covered_taps} {
  fail "$covered_taps supply taps lie under a TopMetal2 obstruction"
} else {
  puts "match [llength $obstructions(TopMetal2)] TopMetal2 obstructions, none over a supply tap"
}

if {$failures} {
  puts "FAIL LEF $lef_file: $failures findings"
  exit 1
}
puts "PASS LEF $lef_file"

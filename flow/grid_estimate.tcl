# Static IR drop and supply current density of a database, fed only at its TopMetal2 taps.

set database $::env(GRID_DB)
set out_dir $::env(GRID_DIR)
set total_mw [expr {[info exists ::env(GRID_POWER_MW)] ? double($::env(GRID_POWER_MW)) : 250.0}]
file mkdir $out_dir

set supply 1.2
set drop_limit [expr {0.016 * $supply}]
set current_factor 1.25
# Half for 15 years at 110 C, then 70%
set limit_share 0.35

# LIBRARIES

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {512x64 256x64 512x32 256x32} {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set summary [open $out_dir/summary.txt w]

proc say {text} {
  puts $text
  puts $::summary $text
}

# KIT RESISTANCES AND LIMITS
# The database keeps the platform's values, whose vias are a tenth of the kit's, so the technology LEF's are
# set again before the analysis.

set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set layer_name ""
set handle [open $tech_lef]
while {[gets $handle line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
    continue
  }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
    continue
  }
  if {$layer_name eq ""} continue
  if {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} { set resistance($layer_name) $value }
  if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} { set dc_limit($layer_name) $value }
}
close $handle

say [format "%-10s %10s %10s %12s" layer database kit "DC limit"]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![info exists resistance($name)] || ![info exists dc_limit($name)]} continue
  say [format "%-10s %10.4f %10.4f %12s" $name [$layer getResistance] $resistance($name) $dc_limit($name)]
  $layer setResistance $resistance($name)
}
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![info exists resistance($name)] || ![info exists dc_limit($name)]} {
    error "the technology LEF gives no resistance or DC limit for $name"
  }
}

# INSTANCE POWER
# A power file from the sign-off run (instance, cell, ..., total in W) gives each instance its own power.
# Without one, pin activities stand in for the workload. They move little here, since clocked internal power
# dominates, so the block-row search is modelled by doubling the power of every tracker instance, SRAMs
# included. Either way the powers are then scaled to the stated total.

set power_file [expr {[info exists ::env(GRID_POWER_FILE)] ? $::env(GRID_POWER_FILE) : ""}]
set tracker_weight [expr {[info exists ::env(GRID_TRACKER_WEIGHT)] ? double($::env(GRID_TRACKER_WEIGHT)) : 2.0}]
if {$power_file ne ""} {
  set handle [open $power_file]
  set header [split [gets $handle] "\t"]
  set total_column [lsearch -exact $header total_w]
  if {[lindex $header 0] ne "instance" || $total_column < 0} { error "$power_file: no instance and total_w columns" }
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    set value [lindex $fields $total_column]
    if {![string is double -strict $value]} { error "$power_file: cannot read $line" }
    set file_power([lindex $fields 0]) $value
  }
  close $handle
  set file_total [tcl::mathop::+ {*}[lmap {name value} [array get file_power] { expr {max(0.0, $value)} }]]
} else {
  create_clock -name clk -period 7.8125 [get_ports clk]
  create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
  set_power_activity -global -activity 0.1
}

set raw_total 0.0
set powers {}
set missing 0
foreach group {tracker sram other} { set group_power($group) 0.0 }
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  if {$power_file ne ""} {
    set key [string map {\\ {}} $name]
    if {![info exists file_power($key)]} {
      incr missing
      continue
    }
    set power $file_power($key)
  } else {
    set power [lindex [sta::instance_power $inst] 3]
  }
  if {$power <= 0.0} continue
  set master [$db_inst getMaster]
  if {[string match u_tracker* $name]} {
    set group tracker
    if {$power_file eq ""} { set power [expr {$power * $tracker_weight}] }
  } elseif {[$master isBlock]} {
    set group sram
  } else {
    set group other
  }
  set group_power($group) [expr {$group_power($group) + $power}]
  set raw_total [expr {$raw_total + $power}]
  lappend powers $name $power
}
if {$raw_total <= 0.0} { error "no instance of $database has any power" }

set scale [expr {$total_mw / 1000.0 / $raw_total}]
foreach {name power} $powers {
  set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
}
if {$power_file ne ""} {
  say [format "power: %.1f mW of %.1f mW in %s on the layout's instances, %d without an entry, scaled by %.4f to %.1f mW" \
    [expr {$raw_total * 1000}] [expr {$file_total * 1000}] [file tail $power_file] $missing $scale $total_mw]
} else {
  say [format "power: %.1f mW from the activities and weights, scaled by %.4f to %.1f mW" [expr {$raw_total * 1000}] $scale $total_mw]
}
foreach group {tracker sram other} {
  say [format "  %-8s %7.1f mW %5.1f%%" $group [expr {$group_power($group) * $scale * 1000}] \
    [expr {100.0 * $group_power($group) / $raw_total}]]
}

# SOURCES
# Each net is fed over its block pins, which are the TopMetal2 taps, as in the sign-off analysis. Squares
# laid along the taps as a source file spread the current evenly over the five taps instead, and put the
# worst drop in the wrong place.

set tap_layer [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set taps 0
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { error "$net_name has no block pin" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $tap_layer} { error "$net_name has a block pin off TopMetal2" }
      incr taps
    }
  }
  if {!$taps} { error "$net_name has no tap on TopMetal2" }
  set tap_count($net_name) $taps
}

# SUPPLY SHAPES
# Each current segment of the analysis is matched to the narrowest wire under its midpoint, and each via
# resistor to the via array around it. The macros' own supply pins count as wires. A via's metal counts only
# where no wire lies, since a strap over a via array is not narrowed by it.

set bucket 20.0

proc index_shape {net_name kind x1 y1 x2 y2 payload} {
  global shapes bucket
  for {set i [expr {int(floor($x1 / $bucket))}]} {$i <= int(floor($x2 / $bucket))} {incr i} {
    for {set j [expr {int(floor($y1 / $bucket))}]} {$j <= int(floor($y2 / $bucket))} {incr j} {
      lappend shapes($net_name,$kind,$i,$j) [list $x1 $y1 $x2 $y2 {*}$payload]
    }
  }
}

proc find_shapes {net_name kind x y margin} {
  global shapes bucket
  set found {}
  set i [expr {int(floor($x / $bucket))}]
  set j [expr {int(floor($y / $bucket))}]
  if {![info exists shapes($net_name,$kind,$i,$j)]} { return {} }
  foreach shape $shapes($net_name,$kind,$i,$j) {
    lassign $shape x1 y1 x2 y2
    if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} { lappend found $shape }
  }
  return $found
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set via_index 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set x1 [expr {[$sbox xMin] / $dbu}]
      set y1 [expr {[$sbox yMin] / $dbu}]
      set x2 [expr {[$sbox xMax] / $dbu}]
      set y2 [expr {[$sbox yMax] / $dbu}]
      if {![$sbox isVia]} {
        index_shape $net_name [[$sbox getTechLayer] getName] $x1 $y1 $x2 $y2 [list [expr {min($x2 - $x1, $y2 - $y1)}]]
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      set cut_layer ""
      set cuts 0
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set cut_layer [$layer getName]
          incr cuts
        }
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      index_shape $net_name $bottom-$top $x1 $y1 $x2 $y2 [list $cut_layer $cuts $net_name:[incr via_index]]
      # Pieces between the cuts of a via stack lie on the via's own metal
      foreach name [list $bottom $top] {
        index_shape $net_name $name:via $x1 $y1 $x2 $y2 [list [expr {min($x2 - $x1, $y2 - $y1)}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set x1 [expr {[$rect xMin] / $dbu}]
        set y1 [expr {[$rect yMin] / $dbu}]
        set x2 [expr {[$rect xMax] / $dbu}]
        set y2 [expr {[$rect yMax] / $dbu}]
        index_shape $net_name [$layer getName] $x1 $y1 $x2 $y2 [list [expr {min($x2 - $x1, $y2 - $y1)}]]
      }
    }
  }
}

# ANALYSIS

set tile 100.0
set failures {}
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net_name -enable_em \
    -em_outfile $out_dir/$net_name.current.csv -voltage_file $out_dir/$net_name.voltage.csv \
    -error_file $out_dir/$net_name.errors.txt

  # Worst drop, and the worst pin in each tile for the map
  set worst 0.0
  set worst_place "-"
  set pins 0
  array unset tile_drop
  set handle [open $out_dir/$net_name.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    if {![string is double -strict $volts]} { error "$net_name.voltage.csv: cannot read $line" }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set worst_place [format "(%.1f, %.1f) %s" $x $y $inst_name]
    }
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    if {![info exists tile_drop($key)] || $drop > $tile_drop($key)} { set tile_drop($key) $drop }
  }
  close $handle
  if {!$pins} { error "$net_name.voltage.csv holds no pin" }

  set columns [expr {int(ceil([[$block getDieArea] dx] / $dbu / $tile))}]
  set rows [expr {int(ceil([[$block getDieArea] dy] / $dbu / $tile))}]
  set handle [open $out_dir/$net_name.drop_map.txt w]
  puts $handle "worst drop in mV per ${tile} um tile, north at the top, west at the left"
  for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line [format "%6.0f |" [expr {$j * $tile}]]
    for {set i 0} {$i < $columns} {incr i} {
      append line [expr {[info exists tile_drop($i,$j)] ? [format "%5.1f" [expr {$tile_drop($i,$j) * 1000}]] : "    ."}]
    }
    puts $handle $line
  }
  close $handle
  set ranked [lsort -real -decreasing -stride 2 -index 1 [array get tile_drop]]
  set regions [lmap {key drop} [lrange $ranked 0 7] {
    lassign [split $key ,] i j
    format "(%.0f-%.0f, %.0f-%.0f) %.2f" [expr {$i * $tile}] [expr {($i + 1) * $tile}] [expr {$j * $tile}] \
      [expr {($j + 1) * $tile}] [expr {$drop * 1000}]
  }]
  set drop_mv($net_name) [expr {$worst * 1000}]
  say [format "\n%s: %d taps, %d pins, worst drop %.2f mV (%.3f%%) at %s" $net_name $tap_count($net_name) $pins \
    $drop_mv($net_name) [expr {100 * $worst / $supply}] $worst_place]
  say "  worst tiles (um, mV): [join [lrange $regions 0 3] {; }]"

  # Current density: wires by the narrowest shape under the midpoint, via arrays by their summed current
  array unset worst_item
  array unset items
  array unset via_current
  array unset via_shape
  set unmatched 0
  set examples {}
  set segments 0
  set handle [open $out_dir/$net_name.current.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {![string is double -strict $current]} { error "$net_name.current.csv: cannot read $line" }
    incr segments
    set milliamps [expr {abs($current) * 1000.0 * $current_factor}]
    if {$layer0 eq $layer1} {
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      set found [find_shapes $net_name $layer0 $x $y 0.0]
      if {![llength $found]} { set found [find_shapes $net_name $layer0:via $x $y 0.0] }
      if {![llength $found]} { set found [find_shapes $net_name $layer0 $x $y 0.5] }
      if {![llength $found]} {
        incr unmatched
        if {[llength $examples] < 3} { lappend examples "$layer0 ($x0, $y0) to ($x1, $y1)" }
        continue
      }
      set width [tcl::mathfunc::min {*}[lmap shape $found { lindex $shape 4 }]]
      set ratio [expr {$milliamps / ($limit_share * $dc_limit($layer0) * $width)}]
      incr items($layer0)
      if {![info exists worst_item($layer0)] || $ratio > [lindex $worst_item($layer0) 0]} {
        set worst_item($layer0) [list $ratio $milliamps [format "width %.2f um" $width] "($x0, $y0) to ($x1, $y1)"]
      }
      continue
    }
    set found {}
    foreach pair [list $layer0-$layer1 $layer1-$layer0] {
      foreach {x y} [list $x1 $y1 $x0 $y0] {
        if {![llength $found]} { set found [find_shapes $net_name $pair $x $y 0.5] }
      }
    }
    if {![llength $found]} {
      incr unmatched
      if {[llength $examples] < 3} { lappend examples "$layer0-$layer1 ($x0, $y0)" }
      continue
    }
    set shape [lindex $found 0]
    set key [lindex $shape 6]
    set via_shape($key) $shape
    set via_current($key) [expr {[info exists via_current($key)] ? $via_current($key) + $milliamps : $milliamps}]
  }
  close $handle
  foreach {key milliamps} [array get via_current] {
    lassign $via_shape($key) vx1 vy1 vx2 vy2 cut_layer cuts
    set ratio [expr {$milliamps / ($limit_share * $dc_limit($cut_layer) * $cuts)}]
    incr items($cut_layer)
    if {![info exists worst_item($cut_layer)] || $ratio > [lindex $worst_item($cut_layer) 0]} {
      set worst_item($cut_layer) [list $ratio $milliamps "$cuts cuts" [format "(%.2f, %.2f)" \
        [expr {($vx1 + $vx2) / 2}] [expr {($vy1 + $vy2) / 2}]]]
    }
  }

  say "  $segments resistors; currents times $current_factor against $limit_share of the LEF's DC limit"
  say [format "  %-10s %7s %7s %9s  %s" layer items ratio mA where]
  set worst_ratio($net_name) 0.0
  foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {![info exists worst_item($name)]} continue
    lassign $worst_item($name) ratio milliamps size where
    say [format "  %-10s %7d %7.3f %9.3f  %s, %s" $name $items($name) $ratio $milliamps $size $where]
    set worst_ratio($net_name) [expr {max($worst_ratio($net_name), $ratio)}]
  }
  if {$unmatched} {
    lappend failures "$net_name: $unmatched resistors match no supply shape, for example [join $examples {; }]"
  }
}

# SUMMARY
# Drop and current are linear in the power, so each result is also given per mW and as the power it allows.

say [format "\nat %.1f mW: limits %.2f mV of drop and a ratio of 1.0" $total_mw [expr {$drop_limit * 1000}]]
say [format "%-5s %9s %8s %10s %8s %11s %12s %12s" net "drop mV" "drop %" "mV per mW" ratio "ratio/mW" \
  "IR max mW" "EM max mW"]
set largest 1e9
foreach net_name {VDD VSS} {
  set ir_max [expr {$drop_limit * 1000 / ($drop_mv($net_name) / $total_mw)}]
  set em_max [expr {$worst_ratio($net_name) > 0 ? $total_mw / $worst_ratio($net_name) : 1e9}]
  set largest [expr {min($largest, $ir_max, $em_max)}]
  say [format "%-5s %9.2f %8.3f %10.5f %8.3f %11.6f %12.1f %12.1f" $net_name $drop_mv($net_name) \
    [expr {100 * $drop_mv($net_name) / 1000 / $supply}] [expr {$drop_mv($net_name) / $total_mw}] \
    $worst_ratio($net_name) [expr {$worst_ratio($net_name) / $total_mw}] $ir_max $em_max]
}
say [format "largest peak power meeting both targets: %.1f mW" $largest]
foreach failure $failures { say "FAIL $failure" }
close $summary
if {[llength $failures]} { exit 1 }

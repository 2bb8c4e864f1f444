set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_source {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_source [$input getNet]] }
    }
  }
  return ""
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc is_first_stage {block name} {
  if {![regexp {^(.*)\.stage1\$} $name -> prefix]} { return 0 }
  foreach inst [$block getInsts] {
    if {[string match "$prefix.stage2\$*" [$inst getName]]} { return 1 }
  }
  return 0
}

# SCAN FLOPS BY DOMAIN

set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists flops($source)]} { error "scan flop [$inst getName] is clocked from '$source'" }
  lappend flops($source) $inst
}

set chains(clk) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set chains(ring_clk) {15}

# SERPENTINE ORDER AND CUTS
# Each domain's flops are ordered along bands of the rough placement, alternating in direction, and cut
# into chains of equal length.

set band_height 50.0

set scan_enable [$block findNet scan_en]
set and_master [[ord::get_db] findMaster sg13g2_and2_2]
foreach domain {clk ring_clk} {
  set ranked {}
  foreach inst $flops($domain) {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ranked [list $band $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $item 2 }]

  set count [llength $chains($domain)]
  set total [llength $ordered]
  set index 0
  foreach chain $chains($domain) {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # A chain must not end on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    for {set step $end} {$step > 0} {incr step -1} {
      if {![is_first_stage $block [[lindex $members $step] getName]]} break
    }
    if {$step != $end} {
      set swap [lindex $members $step]
      lset members $step [lindex $members $end]
      lset members $end $swap
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      set scd [$inst findITerm SCD]
      set sce [$inst findITerm SCE]
      if {[$scd getNet] ne "NULL"} { $scd disconnect }
      if {[$sce getNet] ne $scan_enable} {
        if {[$sce getNet] ne "NULL"} { $sce disconnect }
        $sce connect $scan_enable
      }
      $scd connect $previous
      set previous [net_of $block [$inst findITerm Q] "[$inst getName]_scan_q"]
    }

    # The scan output was tied low until now. It is gated by scan_en, so that it stays low in function
    # mode, as in the RTL, and does not toggle with the chain's last register.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set port_name "scan_out\[$chain\]"
    if {[$block findNet $port_name] ne "NULL"} { set port_name "scan_out_gated_$chain" }
    set port_net [odb::dbNet_create $block $port_name]
    $scan_out connect $port_net
    [$gate findITerm X] connect $port_net
    incr index
    puts [format "Scan chain %2d on %-8s %5d flops, ends at %s" $chain $domain [llength $members] [[lindex $members end] getName]]
  }
}

# Tie cells that fed only the scan outputs
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net "NULL"
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
global_connect

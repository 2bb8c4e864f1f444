# SRAM CLOCK RETAP
# Trims and tree levels move an advance in steps of 0.1 to 0.23 ns, which a window of 0.07 ns does not always
# catch (run clock-balance). A gate still outside it takes its clock from the nearby net of the ungated tree
# whose arrival suits it best, so that the step is the difference between two tree nets.

set block [ord::get_db_block]
set retap_low 0.23
set retap_high 0.30
set retap_aim 0.265
set retap_reach 150.0
# Wire from a net's driver to the gate, at the slow corner
set retap_ns_per_um 0.0001

source $::env(PROJECT_ROOT)/flow/clock_arrivals.tcl
set reference [register_mean]
set dbu [$block getDbUnitsPerMicron]

# Nets of clk reached through buffers alone, each with room for one more load under the fanout limit of 8
set candidates {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] <= 8} {
    set inst [$driver getInst]
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lassign [$inst getLocation] x y
    if {$arrival ne ""} { lappend candidates [list $net $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend queue $output }
  }
}
puts "Retap candidates: [llength $candidates] nets of the ungated tree"

set edits {}
set touched {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pin [$macro getName]/A_CLK
  set advance [expr {$reference - [late_arrival $clock_pin]}]
  if {$advance >= $retap_low && $advance <= $retap_high} continue
  set gate [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  set gate_arrival [late_arrival [$gate getName]/CLK]
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [expr {double($gate_x) / $dbu}]
  set gate_y [expr {double($gate_y) / $dbu}]

  # The advance moves by the change of arrival at the gate's clock pin
  set best ""
  set best_error [expr {abs($advance - $retap_aim)}]
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {$net eq [$gate_clock getNet]} continue
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance > $retap_reach} continue
    set expected [expr {$advance - ($arrival + $distance * $retap_ns_per_um - $gate_arrival)}]
    if {abs($expected - $retap_aim) < $best_error} {
      set best_error [expr {abs($expected - $retap_aim)}]
      set best [list $net $expected $distance]
    }
  }
  if {$best eq ""} {
    lappend edits [format "%s: advance %.3f ns, no net nearby does better" $clock_pin $advance]
    continue
  }
  lassign $best net expected distance
  lappend touched [$gate_clock getNet] $net
  $gate_clock disconnect
  $gate_clock connect $net
  lappend edits [format "%s: advance %.3f ns, gate on %s (%.0f um away), expected %.3f ns" \
    $clock_pin $advance [$net getName] $distance $expected]
}

foreach edit $edits { puts $edit }
puts "SRAM clock retaps: [llength $edits]"
set ::sram_clock_touched [lsort -unique [lmap net $touched { $net getName }]]
source $::env(PROJECT_ROOT)/flow/sram_trim_cleanup.tcl

# SETUP TOUCH-UP ON HOLD BUFFERS
# The ECO's hold repair can leave more delay on a path than its hold needs, and its setup repair does not take
# that delay out again: release 1.4's sign-off missed setup by 0.020 ns on one SRAM read path, from A_DOUT
# through three hold buffers whose endpoint kept 0.434 ns of hold at the fast corner. After the advance edits,
# each endpoint that misses setup at the slow corner on sign-off's extraction loses hold buffers of its worst
# path, nearest the endpoint first, until the path is expected to meet setup with a guard. A buffer goes only
# if it drives that path alone and the worst hold slack through it, less its delay at the fast corner, keeps
# the ECO's hold margin. The nets that change are routed again.

set touchup_guard 0.03
set touchup_hold_margin $::env(ECO_HOLD_MARGIN)
set touchup_paths 200

proc pin_arrival {pin kind} {
  set value [get_property $pin $kind]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
  return $value
}

set block [ord::get_db_block]
set removals {}
set ends [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count $touchup_paths \
  -endpoint_path_count 1]
puts "Setup touch-up: [llength $ends] endpoints miss setup at the slow corner"
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  # The hold buffers of the path, nearest the endpoint first
  set buffers {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match hold* $name] || [get_property $pin direction] ne "output"} continue
    set buffers [linsert $buffers 0 $name]
  }
  set gained 0.0
  set lost 0.0
  set chosen {}
  foreach name $buffers {
    if {$slack + $gained >= $touchup_guard} break
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set out_net [$output getNet]
    if {[llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0} continue
    set slow_delay [expr {[pin_arrival [get_pins $name/X] arrival_max_rise] - [pin_arrival [get_pins $name/A] arrival_max_rise]}]
    set fast_delay [expr {[pin_arrival [get_pins $name/X] arrival_min_rise] - [pin_arrival [get_pins $name/A] arrival_min_rise]}]
    set hold [get_property [get_pins $name/X] slack_min]
    if {$hold eq "" || $hold - $lost - $fast_delay < $touchup_hold_margin} {
      puts [format "  %s: %s keeps its hold (%.3f ns through it, %.3f ns at the fast corner)" $endpoint $name $hold $fast_delay]
      break
    }
    set gained [expr {$gained + $slow_delay}]
    set lost [expr {$lost + $fast_delay}]
    lappend chosen $name
  }
  puts [format "  %s: setup %.3f ns, %d hold buffers on the path, %d to remove, expected %.3f ns" \
    $endpoint $slack [llength $buffers] [llength $chosen] [expr {$slack + $gained}]]
  foreach name $chosen { if {$name ni $removals} { lappend removals $name } }
}

if {[llength $removals]} {
  global_route -start_incremental
  set touched {}
  foreach name $removals {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend touched [$in_net getName]
  }
  # A net drops out where two buffers of one path are removed, since its loads move on to the net before it
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64
}
puts "Setup touch-up: [llength $removals] hold buffers removed"

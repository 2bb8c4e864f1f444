# SRAM READ REGISTERS AT THE PINS
# The specification puts each SRAM's read register at the macro's read-data pins, since the access takes
# 6.8 ns of the 7.8 ns period at the slow corner. The timing-driven global placer weighs these registers
# against their fan-out, and pulled some beyond the macro's far edge (run signoff-lean: the scan1 bit 7
# register 215 um past the pin edge, 313 fF of wire, -0.014 ns at sign-off; 133 of the 1,152 read
# registers lay behind their macro). After global placement, each read register of an SRAM wrapper
# (u_control.read_data) that lies behind its macro, that is within the macro's width and more than
# read_register_behind past the line of its pins, so that its read data would have to cross the macro, is
# moved with the cells between pin and D (the enable's mux) to just outside the pin edge at the pin's x.
# So is each read register that lies more than read_register_aside beyond the macro's west or east side:
# with the store macros facing one channel, the placer pulled their read registers 170 to 435 um west of
# the macros towards admission, and a store read then missed sign-off setup by 0.104 ns through 297 fF of
# wire (trial of the paired store column, store side 1 bit 36). Registers elsewhere keep the placer's
# choice. Legalization and the repairs that follow buffer the registers' fan-out from there.

set read_register_behind 5.0
set read_register_aside 20.0
set read_register_gap 14.0

proc read_register_paths {net prefix depth} {
  # Cells between an A_DOUT net and read-register D pins, as {register cells} pairs
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    if {[string equal -length [string length $prefix] $prefix $name]
        && [string match "u_control.read_data*" [string range $name [string length $prefix] end]]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found [list $inst {}] }
      continue
    }
    if {$depth >= 4 || [$master isSequential]} { continue }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
      foreach path [read_register_paths [$out getNet] $prefix [expr {$depth + 1}]] {
        lassign $path register cells
        lappend found [list $register [concat [list $inst] $cells]]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set moved_aside 0
set kept 0
set worst 0.0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set macro_name [$macro getName]
  if {![string match "*u_macro" $macro_name]} { continue }
  set prefix [string range $macro_name 0 end-[string length "u_macro"]]
  set box [$macro getBBox]
  set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach path [read_register_paths [$iterm getNet] $prefix 0] {
      lassign $path register cells
      lassign [$register getLocation] x y
      set past [expr {($pin_y < $mid_y ? $y - $pin_y : $pin_y - $y) / double($dbu)}]
      set aside [expr {max([$box xMin] - $x, $x - [$box xMax]) / double($dbu)}]
      set worst [expr {max($worst, $past)}]
      set behind [expr {$past > $read_register_behind && $aside <= 0}]
      if {!$behind && $aside <= $read_register_aside} { incr kept; continue }
      if {$behind} { incr moved } else { incr moved_aside }
      if {$pin_y < $mid_y} {
        set target_y [expr {[$box yMin] - round($read_register_gap * $dbu)}]
      } else {
        set target_y [expr {[$box yMax] + round(($read_register_gap - 4.0) * $dbu)}]
      }
      set target_y [expr {max([$core yMin], min($target_y, [$core yMax] - round(4.0 * $dbu)))}]
      set target_x [expr {max([$core xMin], min($pin_x, [$core xMax] - round(10.0 * $dbu)))}]
      foreach inst [concat [list $register] $cells] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
        $inst setLocation $target_x $target_y
      }
    }
  }
}
puts [format "SRAM read registers: %d moved from behind their macro and %d from beside it to its pins, %d kept; farthest past its pin line was %.1f um" \
  $moved $moved_aside $kept $worst]

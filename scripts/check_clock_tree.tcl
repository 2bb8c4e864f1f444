set corner $::env(CORNER)
set def_file $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set expected_macros [expr {[info exists ::env(EXPECTED_MACROS)] ? $::env(EXPECTED_MACROS) : 22}]

set insertion_limit 3.0
set skew_limit 0.6
set advance_low 0.2
set advance_high 0.35
set advance_corner slow

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "CLOCK FAIL $::corner: [llength $::failures] findings"
    exit 1
  }
  puts "CLOCK PASS $::corner"
  exit 0
}

# LIBRARIES OF THE CORNER

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_names {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  fail "unknown corner $corner"
  finish
}
lassign [dict get $corner_names $corner] cell_library sram_suffix

foreach path [list $def_file $spef_file $sdc_file] {
  if {![file exists $path]} {
    fail "$path is missing"
    finish
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$cell_library.lib
foreach size {512x64 256x64 512x32 256x32} {
  read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
}
read_def $def_file

# CONSTRAINTS AND PARASITICS
# The tree is built, so the constraints are read as they are after it.

set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

# ARRIVALS AT THE SINKS
# Registers and SRAM clock pins are the sinks. Skew compares late arrivals only, so that both ends of the
# figure carry the same derate.

proc arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {$value eq "" || [string is alpha $value]} { return "" }
  return $value
}

set macro_pins {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend macro_pins [get_pins -of_objects $inst -filter "name == A_CLK"]
}
if {[llength $macro_pins] != $expected_macros} {
  fail "[llength $macro_pins] SRAM clock pins found, expected $expected_macros"
}

puts [format "%-6s %-9s %6s %8s %8s %8s %8s" corner clock sinks "min ns" "max ns" "skew ns" "mean ns"]
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  set sinks {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend sinks $pin }
  }
  set register_count [llength $sinks]
  # Every SRAM is clocked from clk
  if {$name eq "clk"} { set sinks [concat $sinks $macro_pins] }
  if {$register_count == 0} {
    fail "$name reaches no register"
    continue
  }

  set late {}
  set early {}
  set register_late {}
  set unknown 0
  foreach pin $sinks {
    set max [arrival $pin max]
    set min [arrival $pin min]
    if {$max eq "" || $min eq ""} {
      incr unknown
      continue
    }
    lappend late $max
    lappend early $min
    if {[get_property $pin is_register_clock]} { lappend register_late $max }
  }
  if {$unknown} { fail "$name: $unknown sinks have no arrival" }
  if {![llength $late]} continue

  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  set skew [expr {$high - $low}]
  set mean [expr {[tcl::mathop::+ {*}$register_late] / max(1, [llength $register_late])}]
  puts [format "%-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $corner $name [llength $late] $low $high $skew $mean]
  puts [format "       derated spread from the earliest early to the latest late arrival: %.3f ns" \
          [expr {$high - [tcl::mathfunc::min {*}$early]}]]

  # Every net that reaches a sink must carry routed wires
  set nets {}
  foreach pin $sinks { dict set nets [get_full_name [get_nets -of_objects $pin]] 1 }
  set unrouted {}
  foreach net [dict keys $nets] {
    set db_net [[ord::get_db_block] findNet $net]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} { lappend unrouted $net }
  }
  if {[llength $unrouted]} {
    fail "$name: [llength $unrouted] of [dict size $nets] leaf nets are not routed, for example [lindex $unrouted 0]"
  }

  if {$high > $insertion_limit} {
    fail [format "%s at %s: insertion delay %.3f ns is over %.1f ns" $name $corner $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s at %s: skew %.3f ns is over %.1f ns" $name $corner $skew $skew_limit]
  }

  # SRAM ADVANCE

  if {$name ne "clk"} continue
  foreach pin $macro_pins {
    set value [arrival $pin max]
    if {$value eq ""} continue
    set advance [expr {$mean - $value}]
    puts [format "       %-58s arrival %6.3f  advance %6.3f" [get_full_name $pin] $value $advance]
    if {$corner eq $advance_corner && ($advance < $advance_low || $advance > $advance_high)} {
      fail [format "%s at %s: advance %.3f ns is outside %.2f to %.2f ns" \
              [get_full_name $pin] $corner $advance $advance_low $advance_high]
    }
  }
}

finish

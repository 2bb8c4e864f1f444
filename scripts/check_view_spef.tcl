set spef_file $::env(SPEF_FILE)
source [file dirname [info script]]/view_netlist.tcl

# Every object that the SPEF names must be in the netlist
if {![file readable $spef_file]} {
  puts "FAIL $spef_file cannot be read"
  exit 1
}
sta::redirect_string_begin
set status [catch {read_spef $spef_file} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts "FAIL read_spef stopped on $spef_file: $error"
  exit 1
}
set unknown [regexp -all -inline -line {^Warning.*} $messages]
foreach line [lrange $unknown 0 9] { puts "note $line" }
if {[llength $unknown]} { fail "read_spef gave [llength $unknown] warnings on $spef_file" }
puts "read $spef_file by read_spef on $::env(NETLIST_FILE) with the $corner libraries,\
      [llength $unknown] warnings"

# ANNOTATION
# A driver whose net has no load has no wire either, so it is listed but not counted as unannotated.

with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    set expected($section) $count
  } elseif {[string trim $line] ne "" && $section ne ""} {
    lappend $section [string trim $line]
  }
}
if {![info exists expected(unannotated)] || ![info exists expected(partial)]
    || [llength $unannotated] != $expected(unannotated) || [llength $partial] != $expected(partial)} {
  puts "FAIL report_parasitic_annotation could not be read:\n$report"
  exit 1
}

set floating {}
set missing {}
foreach name $unannotated {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {![llength $net] || [llength $loads] || [llength $ports]} {
    lappend missing $name
  } else {
    lappend floating $name
  }
}

set nets [llength [get_nets *]]
if {[llength $floating]} {
  puts "note [llength $floating] drivers with no load have no parasitics: [join [lrange $floating 0 9] {, }]"
}
foreach name [lrange $missing 0 9] { puts "note no parasitics for the net of $name" }
if {[llength $missing]} { fail "[llength $missing] drivers of loaded nets are not annotated" }
foreach name [lrange $partial 0 9] { puts "note partial parasitics for the net of $name" }
if {[llength $partial]} { fail "[llength $partial] drivers are partly annotated" }
puts "match [llength $missing] of $nets nets without parasitics, [llength $partial] partly annotated,\
      [llength $floating] drivers without a load"

if {$failures} {
  puts "FAIL SPEF $spef_file: $failures findings"
  exit 1
}
puts "PASS SPEF $spef_file"

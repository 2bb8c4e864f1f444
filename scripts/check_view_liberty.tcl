set library_file $::env(LIBERTY_FILE)
set sdc_file $::env(SDC_FILE)

# NETLIST AND CONSTRAINTS

source [file dirname [info script]]/view_netlist.tcl
read_sdc $sdc_file
puts "read $sdc_file on $::env(NETLIST_FILE) with the $corner libraries"

set netlist_ports {}
foreach port [get_ports *] {
  dict set netlist_ports [get_full_name $port] [get_property $port direction]
}

# Ports that the constraints time, from the commands as written: a delay on a clock
set input [open $sdc_file]
set commands [split [string map [list "\\\n" " "] [read $input]] "\n"]
close $input
set clock_ports {}
set timed {}
foreach command $commands {
  set ports [lmap {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] { set name }]
  switch -- [lindex [split [string trim $command]] 0] {
    create_clock {
      if {![regexp -- {-name (\S+)} $command -> clock] || [llength $ports] != 1} {
        fail "unparsed clock in $sdc_file: $command"
        continue
      }
      dict set clock_ports $clock [lindex $ports 0]
    }
    set_input_delay -
    set_output_delay {
      if {![regexp -- {-clock \[get_clocks \{([^\}]*)\}\]} $command -> clock] || ![llength $ports]} {
        fail "unparsed port delay in $sdc_file: $command"
        continue
      }
      if {[string match set_output_delay* $command]} {
        set checks output
      } elseif {[string match "* -min *" $command]} {
        set checks hold
      } elseif {[string match "* -max *" $command]} {
        set checks setup
      } else {
        set checks {setup hold}
      }
      foreach port $ports {
        foreach check $checks { dict set timed $port $check $clock }
      }
    }
  }
}

# MODEL

read_liberty $library_file
set cells [get_lib_cells */image_verifier]
if {[llength $cells] != 1} {
  puts "FAIL $library_file holds [llength $cells] cells image_verifier"
  exit 1
}
set cell [lindex $cells 0]
puts "read $library_file by read_liberty: cell [get_full_name $cell]"

set model_ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set model_ports [$member name] [get_property $member direction]
    }
    $members finish
  } else {
    dict set model_ports [$port name] [get_property $port direction]
  }
}
$iterator finish

# PORTS

set matched 0
dict for {name direction} $netlist_ports {
  if {![dict exists $model_ports $name]} {
    fail "port $name of the netlist is missing from the model"
  } elseif {[dict get $model_ports $name] ne $direction} {
    fail "port $name is [dict get $model_ports $name] in the model and $direction in the netlist"
  } else {
    incr matched
  }
}
dict for {name direction} $model_ports {
  if {![dict exists $netlist_ports $name]} { fail "model port $name is no port of the netlist" }
}
puts "match $matched of [dict size $netlist_ports] netlist ports in name and direction, [dict size $model_ports] in the model"

# ARCS
# Each timed input needs a setup or hold check against its clock's port, each timed output an arc from it,
# unless case analysis holds the port at a constant.

set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set from] eq "NULL" || [$arc_set to] eq "NULL"} continue
  set role [$arc_set role]
  set check [expr {$role in {setup hold} ? $role : $role in {width period} ? "clock" : "output"}]
  dict set arcs "[[$arc_set from] name] [[$arc_set to] name] $check" 1
}

set timed_ports 0
set covered 0
set held 0
dict for {port checks} $timed {
  with_output_to_variable value [list report_constant [get_ports $port]]
  if {[lindex $value 1] in {0 1}} {
    incr held
    continue
  }
  incr timed_ports
  set missing {}
  dict for {check clock} $checks {
    if {![dict exists $clock_ports $clock]} {
      fail "port $port is timed on $clock, which has no clock port"
      continue
    }
    if {![dict exists $arcs "[dict get $clock_ports $clock] $port $check"]} { lappend missing $check }
  }
  if {[llength $missing]} {
    fail "port $port has no [join $missing { or }] arc from its clock"
  } else {
    incr covered
  }
}
dict for {clock port} $clock_ports {
  if {![dict exists $arcs "$port $port clock"]} { fail "clock port $port has no period or pulse width check" }
}
puts "match $covered of $timed_ports timed ports with their arcs, clock ports [join [dict values $clock_ports] {, }],\
      $held ports held constant"

if {$failures} {
  puts "FAIL Liberty $library_file: $failures findings"
  exit 1
}
puts "PASS Liberty $library_file"

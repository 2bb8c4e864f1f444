# VIA RESISTANCE
# The platform's RC settings give every cut a tenth of the resistance in the kit's technology LEF. Extraction
# for repair takes the LEF's values, as sign-off does, so that stacked vias on long nets are not read as free.

set tech [[ord::get_db] getTech]
set lef_file [open $platform/lef/sg13g2_tech.lef]
set layer_name ""
set is_cut 0
foreach line [split [read $lef_file] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  switch -- [lindex $words 0] {
    LAYER { set layer_name [lindex $words 1]; set is_cut 0 }
    TYPE { set is_cut [expr {[lindex $words 1] eq "CUT"}] }
    END { set layer_name "" }
    RESISTANCE {
      if {$is_cut && $layer_name ne "" && [string is double -strict [lindex $words 1]]} {
        set ohms [lindex $words 1]
        [$tech findLayer $layer_name] setResistance $ohms
        if {$layer_name ne "Cont"} { set_layer_rc -via $layer_name -resistance [expr {$ohms / 1000.0}] }
        puts "Via resistance of $layer_name: $ohms ohm a cut"
      }
    }
  }
}
close $lef_file

# CLOCK ARRIVALS AS SIGN-OFF READS THEM
# The router's own extraction reads wire and via resistance at a quarter or less of what the kit's
# extraction in OpenROAD gives, which sign-off runs (a leaf clock net: 69 against 413 ohm, run record
# clock-balance). Long clock wires then look fast, and a tree balanced on them missed by 0.3 ns at sign-off.
# Clock edits are therefore judged on parasitics from OpenROAD's extraction of the written DEF, with the
# capacitance unit that sign-off gives the slow corner.

proc read_signoff_parasitics {tag} {
  set folder [file dirname $::env(OUT_ODB)]
  set def_file $folder/clock_$tag.def
  set spef_file $folder/clock_$tag.spef
  write_def $def_file
  exec env DEF_FILE=$def_file SPEF_FILE=$spef_file.raw $::env(OPENROAD_OPEN) -exit -no_init -threads 4 \
    $::env(PROJECT_ROOT)/scripts/extract_spef.tcl > $folder/clock_$tag.log 2>@1
  set raw [open $spef_file.raw]
  set out [open $spef_file w]
  set unit_found 0
  while {[gets $raw line] >= 0} {
    if {!$unit_found && [regexp {^\*C_UNIT } $line]} {
      set line "*C_UNIT $::env(CLOCK_CAP_UNIT) PF"
      set unit_found 1
    }
    puts $out $line
  }
  close $raw
  close $out
  file delete $spef_file.raw $def_file
  if {!$unit_found} { error "$spef_file has no C_UNIT line" }
  read_spef $spef_file
  puts "Clock parasitics read from $spef_file (C_UNIT $::env(CLOCK_CAP_UNIT))"
}

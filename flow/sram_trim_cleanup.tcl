# TRIMS WITHOUT A LOAD
set removed 1
while {$removed} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_clock_trim* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    set input [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    if {$input ne "NULL"} { lappend ::sram_clock_touched [$input getName] }
    set removed 1
  }
}
set ::sram_clock_touched [lsort -unique $::sram_clock_touched]
puts "SRAM clock trims now: [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] sram_clock_trim*]]"

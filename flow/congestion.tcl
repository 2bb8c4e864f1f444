read_db $::env(ODB_FILE)
source $::env(PROJECT_ROOT)/flow/fastroute.tcl

# The clock nets have no tree before clock tree synthesis, so they are left out of the estimate
set block [ord::get_db_block]
foreach net [$block getNets] {
  set clock [expr {[$net getName] in {clk ring_clk}}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} { set clock 1 }
  }
  if {$clock} { $net setSpecial }
}

global_route -congestion_report_file $::env(REPORT_FILE) -allow_congestion

read_db $::env(ODB_FILE)

# Filler cells have no function and no timing view
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $fillers $::env(NETLIST_FILE)

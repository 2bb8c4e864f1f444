# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps east-west and TopMetal1 straps north-south. Two TopMetal2 straps along each
# of the south and north edges are cut down to the supply taps after the grid is built.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double([$block getDbUnitsPerMicron])}]
set tap_width 10.0
set tap_spacing 4.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 runs parallel to the rails, so its straps sit between two rails, or they would block the rails' vias
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 21.68 -pitch 49.14 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tap_width -spacing $tap_spacing -pitch 100.0 -offset 5.0 -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $tap_width -spacing $tap_spacing -pitch 100.0 \
  -offset [expr {$core_height - 5.0 - 2 * $tap_width - $tap_spacing}] -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run north-south on Metal4, so Metal5 straps cross every macro.

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

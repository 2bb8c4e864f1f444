# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 straps north-south and Metal5 straps east-west. Two TopMetal2 straps along each
# of the south and north edges are cut down to the supply taps after the grid is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set first_row [lindex [lsort -command {apply {{a b} { expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]} }}} \
  [$block getRows]] 0]
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]
set rail_offset [expr {[lindex [$first_row getOrigin] 1] / double($dbu) - $core_bottom}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 carries no signals, so its straps are wide and the taps land on several of them
set strap_width 12.0
set strap_pitch 60.0
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset 14.0

# Metal5 runs parallel to the rails, so its straps sit midway between two rails, or they would block the
# rails' vias
set inner_width 1.0
set inner_pitch [expr {13 * $row_height}]
set inner_start [expr {$rail_offset + 4 * $row_height + ($row_height - $inner_width) / 2}]
set inner_straps [expr {int(($core_height - 2 * $inner_start) / $inner_pitch)}]
add_pdn_stripe -grid core -layer Metal5 -width $inner_width -spacing [expr {6 * $row_height - $inner_width}] \
  -pitch $inner_pitch -offset $inner_start -number_of_straps $inner_straps

set tap_width 20.0
set tap_spacing 4.0
# The straps reach the core edge, so that a tap whose window runs past the last TopMetal1 strap is still cut whole
add_pdn_stripe -grid core -layer TopMetal2 -width $tap_width -spacing $tap_spacing -pitch 100.0 -offset 5.0 -number_of_straps 1 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tap_width -spacing $tap_spacing -pitch 100.0 \
  -offset [expr {$core_height - 5.0 - 2 * $tap_width - $tap_spacing}] -number_of_straps 1 -extend_to_boundary

# Rail stacks keep four cuts a level: rails beside the taps otherwise carry the taps' sideways current over
# their limit, and the stacks block fewer Metal2 to Metal4 tracks
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run north-south on Metal4, so Metal5 straps cross every macro. Metal5 is also the
# only signal layer over the macros, so the straps take 15% of it: 6 um straps, even on the six macros along
# the tap edges alone, left the lane array's nets detouring at the outline from 62% utilization (run outline-lean).

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

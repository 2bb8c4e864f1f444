set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout_side [expr {sqrt(0.08 * $die_width * $die_height)}]
set margin 40.0

proc span {low high} { format "%.2f-%.2f" $low $high }

# Display port on the west edge, in the upper half near the rendering band
set_io_pin_constraint -pin_names {display_valid display_ready display_data[*]} \
  -region left:[span [expr {0.55 * $die_height}] [expr {$die_height - $margin}]]

# Camera port on the south edge, west of the tracker
set_io_pin_constraint -pin_names {camera_valid camera_ready camera_data[*]} \
  -region bottom:[span $margin [expr {0.22 * $die_width}]]

# Defect port on the east edge, below the keep-out
set_io_pin_constraint -pin_names {defect_valid defect_ready defect_data[*]} \
  -region right:[span [expr {0.40 * $die_height}] [expr {$die_height - $keepout_side - $margin}]]

# Ring, clocks, resets and test ports on the north edge, west of the keep-out
set_io_pin_constraint -pin_names {clk rst_n ring_clk ring_rst_n ring_frame ring_in ring_out test_mode scan_en scan_in[*] scan_out[*]} \
  -region top:[span $margin [expr {$die_width - $keepout_side - $margin}]]

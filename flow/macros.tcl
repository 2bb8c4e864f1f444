set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout_side [expr {sqrt(0.08 * $die_width * $die_height)}]

# The kit's SRAM pins lie on the south edge in R0, so MX turns them north
set edge_margin 30.0
set keepout_margin 10.0
set gap 20.0
set channel 60.0
# Over a macro only Metal5 is free, and it runs east-west, so north-south wires need wide gaps
set crossing_gap 60.0
# Taller than the planned 780 um, because the lane array spilled across the north row at 980 um
set tracker_height 1060.0
# Under the accumulation column: its lowest pin channel and 40 um for the logic below it
set step_clearance 140.0

proc macros_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {![llength $found]} { error "no macro matches $pattern" }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu / 10) * 10}] [expr {round($y * $dbu / 10) * 10}]
  $inst setPlacementStatus FIRM
  puts [format "%-45s %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
}

# Soft blockages keep the placer out of the gaps that carry wires past the macros
proc keep_clear {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  puts [format "Wire gap %8.2f %8.2f %8.2f %8.2f" $x1 $y1 $x2 $y2]
}

# RENDERING
# Two columns in the north band west of the keep-out. The bank column stacks four macros, pins south, each
# with its logic below. In the store column the two store macros face one channel (the upper one R0, pins
# south, the lower one MX, pins north) and the two table macros another, with their backs together between
# the pairs: admission reads both store macros in one channel, and the walks read both tables in the other.
# Stacked with a channel under each macro, the walks' logic spread along four channels 100 um deep and into
# the north-west corner, and its buses ran 600 to 1,000 um along the channels. Each macro's wires run along
# its pin channel to the column's sides and then south, so both columns get gaps at their sides that are wide
# enough for about 150 wires per macro above the lowest.

set stores [macros_like u_rendering.u_edge_store.*]
set tables [macros_like u_rendering.u_edge_stepper.*]
set banks [macros_like u_rendering.u_accumulation_buffer.*]
lassign [macro_size [lindex $banks 0]] width height
set render_channel 100.0
set side_gap 110.0
set middle_gap 130.0
set store_channel 180.0
# The store column ends this far above the tracker's north row under it, back to back
set column_clearance 30.0
set banks_west [expr {$die_width - $keepout_side - $side_gap - $width}]
set stores_west [expr {$banks_west - $middle_gap - $width}]
set band_top [expr {$die_height - $edge_margin}]

set top $band_top
foreach inst $banks {
  lassign [macro_size $inst] width height
  put_macro $inst $banks_west [expr {$top - $height}] R0
  set top [expr {$top - $height - $render_channel}]
}
set banks_bottom [expr {$top + $render_channel}]

lassign [macro_size [lindex $stores 0]] store_width store_height
lassign [macro_size [lindex $tables 0]] table_width table_height
set column_bottom [expr {$edge_margin + $tracker_height + $column_clearance}]
set table_channel [expr {$band_top - $column_bottom - 2 * $store_height - 2 * $table_height - $store_channel - $gap}]
if {$table_channel < $store_channel} {
  error [format "the table channel of the store column is %.2f um, under the store channel's %.2f um" $table_channel $store_channel]
}
set y [expr {$band_top - $store_height}]
put_macro [lindex $stores 0] $stores_west $y R0
set y [expr {$y - $store_channel - $store_height}]
put_macro [lindex $stores 1] $stores_west $y MX
set y [expr {$y - $gap - $table_height}]
put_macro [lindex $tables 0] $stores_west $y R0
set y [expr {$y - $table_channel - $table_height}]
put_macro [lindex $tables 1] $stores_west $y MX
set band_bottom [expr {min($y, $banks_bottom)}]
puts [format "Store column: store channel %.2f um, table channel %.2f um, bottom at %.2f um" $store_channel $table_channel $y]

keep_clear [expr {$stores_west + $width}] $band_bottom $banks_west $band_top
keep_clear [expr {$banks_west + $width}] $band_bottom [expr {$die_width - $keepout_side}] $band_top
set stores_east [expr {$stores_west + $width}]

# DEFECT FIFO
# East edge just under the keep-out, pins south towards its output buffer and the east pins.

set queue [macros_like u_image.u_defect_fifo.*]
lassign [macro_size $queue] width height
put_macro $queue [expr {$die_width - $edge_margin - $width}] [expr {$die_height - $keepout_side - $keepout_margin - $height}] R0
set queue_bottom [expr {$die_height - $keepout_side - $keepout_margin - $height}]

# TRACKER
# Two rows of three anchored to the east edge, pins facing the lane array between them. The lane array does
# not fit between rows of equal height: it spilled across the north row, whose only crossings are the gaps
# beside its macros, and the detailed router took its nets round the row by up to 4.6 mm. So the north row
# steps up east of the store column, to a fixed clearance under the accumulation column, which leaves the
# FIFO its pin channel too.

set tracker [macros_like u_tracker.*]
lassign [macro_size [lindex $tracker 0]] width height
set tracker_west [expr {$die_width - $edge_margin - 3 * $width - 2 * $crossing_gap}]
set step_top [expr {min($banks_bottom - $step_clearance, $queue_bottom - $channel)}]
set row_tops {}
foreach inst $tracker index {0 1 2 3 4 5} {
  set x [expr {$tracker_west + ($index % 3) * ($width + $crossing_gap)}]
  if {$index < 3} {
    put_macro $inst $x $edge_margin MX
    continue
  }
  set top [expr {$edge_margin + $tracker_height}]
  if {$x > $stores_east} {
    set top [expr {max($top, $step_top)}]
  }
  put_macro $inst $x [expr {$top - $height}] R0
  lappend row_tops $top
}
foreach column {1 2} {
  set x [expr {$tracker_west + $column * ($width + $crossing_gap) - $crossing_gap}]
  set top [lindex $row_tops $column]
  keep_clear $x $edge_margin [expr {$x + $crossing_gap}] [expr {$edge_margin + $height}]
  keep_clear $x [expr {$top - $height}] [expr {$x + $crossing_gap}] $top
}
puts [format "Tracker: north row tops at %s um, %.2f um under the store column" \
  [join [lmap top $row_tops { format %.2f $top }] ", "] [expr {$band_bottom - [lindex $row_tops 0]}]]

# WEST COLUMN
# Alignment buffers in the south-west corner, then the blur lines. The two macros of a pair face one channel,
# which is twice as deep as a single one.

set alignment [macros_like u_image.u_alignment_buffer.*]
set blur [macros_like u_image.u_blur.*]
set groups [list $alignment [lrange $blur 0 1] [lrange $blur 2 3] [lrange $blur 4 end]]
set y $edge_margin
foreach group $groups {
  lassign $group lower upper
  lassign [macro_size $lower] width height
  put_macro $lower $edge_margin $y MX
  if {$upper eq ""} {
    set y [expr {$y + $height + $channel}]
  } else {
    set y [expr {$y + $height + 2 * $channel}]
    put_macro $upper $edge_margin $y R0
    set y [expr {$y + $height + $gap}]
  }
}
set column_top $y
set beside [expr {$tracker_west - $edge_margin - $width}]
puts [format "West column: %.2f um wide beside the tracker for logic, top at %.2f um" $beside $column_top]
if {$beside < $channel} {
  puts [format "WARNING: the west column leaves %.2f um between its %.2f um macros and the tracker" $beside $width]
}


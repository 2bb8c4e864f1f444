# Sorted x edges of the rectangles inside the region, the region's own included
proc x_edges {region rects} {
  lassign $region x1 y1 x2 y2
  set xs [list $x1 $x2]
  foreach rect $rects {
    foreach x [list [lindex $rect 0] [lindex $rect 2]] {
      if {$x > $x1 && $x < $x2} { lappend xs $x }
    }
  }
  return [lsort -integer -unique $xs]
}
